yosys -import

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(SYNTH_LIB_DIR)
set period $::env(CLOCK_PERIOD_PS)
set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
file mkdir $out

# libraries at the slow corner
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set all_libs [list {*}$logic_libs $seq_lib $macro_lib]
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the lower metals
set dont_use {}
foreach pattern {DFFHQx4_* DFFLQ* DFFASR* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# elaborate
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse and fine generic synthesis, hierarchy kept
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

# flops, then logic for delay
dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set abc_libs {}
foreach lib [list {*}$logic_libs $seq_lib] {
  lappend abc_libs -liberty $lib
}
abc -D $period -constr $constr {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge

# logic cells per unit instance, macros and blocks left out
proc count {pattern} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $pattern] -> number
  return $number
}

proc module_cells {module} {
  return [count $module/t:*_ASAP7_75t_*]
}

proc instances_of {module} {
  set found {}
  foreach line [split [string trim [tee -q -s result.string select -list =*/t:$module]] "\n"] {
    if {$line ne ""} { lappend found [split $line /] }
  }
  return $found
}

set modules {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  if {![rtlil::has_attr -mod $module blackbox]} { lappend modules $module }
}

set children [dict create]
foreach module $modules {
  foreach pair [instances_of $module] {
    lassign $pair parent instance
    dict lappend children $parent [list $instance $module]
  }
}

proc unit_total {module} {
  global children
  set total [module_cells $module]
  if {[dict exists $children $module]} {
    foreach child [dict get $children $module] { incr total [unit_total [lindex $child 1]] }
  }
  return $total
}

proc unit_rows {path module} {
  global children
  set name [lindex [split $module $] 0]
  set rows [list [list $path $name [module_cells $module] [unit_total $module]]]
  if {[dict exists $children $module]} {
    foreach child [lsort -index 0 [dict get $children $module]] {
      lassign $child instance child_module
      lappend rows {*}[unit_rows $path/$instance $child_module]
    }
  }
  return $rows
}

set file [open $out/cells_by_unit.txt w]
puts $file [format "%-56s %-28s %8s %8s" instance module own total]
foreach row [unit_rows $top $top] {
  puts $file [format "%-56s %-28s %8d %8d" {*}$row]
}
close $file

# flat netlist for the flow
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

set stat_libs {}
foreach lib $all_libs {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs

set file [open $out/vt.txt w]
set cells [count t:*_ASAP7_75t_*]
foreach {name suffix} {LVT L RVT R SLVT SL} {
  set number [count t:*_ASAP7_75t_$suffix]
  puts $file [format "%-5s %8d %6.1f%%" $name $number [expr {100.0 * $number / max($cells, 1)}]]
}
puts $file [format "%-5s %8d" all $cells]
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
