# sdc copy without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc, and the cluster's
# constraints set one on every input.
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set source [open $::env(SDC)]
set copy [open $views_dir/views.sdc w]
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {[info complete $command] && ![string match {*\\} $line]} {
    if {![regexp {^\s*set_driving_cell\M} $command]} {
      puts -nonewline $copy $command
    }
    set command ""
  }
}
close $source
close $copy
set ::env(SDC) $views_dir/views.sdc

set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
set_thread_count $::env(THREADS)

if {[llength $corners] != 1} {
  error "cluster views are written one corner a session"
}
set corner $corners

# timing view
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# insertion delay
# The mean arrival at the top's own registers, slices left out, is the instant from which
# the port budgets count, so the die brings the clock to the pin this much early.
set arrivals {}
dict for {pin values} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend arrivals [expr {[dict get $values $corner] * 1e12}]
}
set report [open $views_dir/insertion_$corner.txt w]
puts $report [format "%s registers %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corner [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::max {*}$arrivals]]
close $report

# clock tree paths
# write_timing_model ends the shortest and longest clock paths at slice clk pins and leaves
# the slices' own insertion out of them, 175 to 350 ps at SS on the routed cluster trial.
# Both arcs are written again with the latency that report_clock_latency finds through the
# slices.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set latency_report [sta::redirect_string_end]
set latencies {}
foreach {line early late} [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+latency$} $latency_report] {
  lappend latencies [list $early $late]
}
if {[llength $latencies] != 2} {
  error "no rise and fall latency in report_clock_latency:\n$latency_report"
}

set liberty_file $views_dir/${level}_$corner.lib
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
foreach {type side} {min_clock_tree_path 0 max_clock_tree_path 1} {
  set pattern [format {(timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} $type]
  set values "\\1[lindex $latencies 0 $side]\\2[lindex $latencies 1 $side]"
  if {[regsub -all $pattern $liberty $values liberty] != 1} {
    error "no single $type arc in $liberty_file"
  }
}
set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel

# supply straps and abstract
# The abstract takes its supply pins from the M9 pins and M8 stubs at the edges. The M8
# straps are listed for cluster_abstract.py, which puts them in the pins.
if {$corner ne "ss"} {
  exit
}
set straps [open $views_dir/supply_straps.txt w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      puts $straps [format "%s M8 %.3f %.3f %.3f %.3f" $net \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $straps

write_abstract_lef -bloat_occupied_layers $views_dir/$level.abstract.lef
