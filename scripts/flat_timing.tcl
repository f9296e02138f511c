proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER ss]
set dev [expr {[setting DEV 0] eq "1"}]
set ideal [expr {[setting IDEAL 0] eq "1"}]
set out_dir [setting OUT_DIR build/flat]
set report $out_dir/flat_${mode}_${corner}.txt
set rows_file $out_dir/flat_${mode}_${corner}.rows
file mkdir $out_dir
file delete -force $report $rows_file

set slice_netlist [setting SLICE_NETLIST build/llr_slice/6_final.v]
set slice_spef [setting SLICE_SPEF build/llr_slice/6_final.spef]
set cluster_netlist [setting CLUSTER_NETLIST build/llr_cluster/6_final.v]
set cluster_spef [setting CLUSTER_SPEF build/llr_cluster/6_final.spef]
set budget_file [setting BUDGETS signoff/llr_slice.toml]
set sdc_file constraints/llr_cluster.$mode.sdc

# copies of the slice and their orientation in the cluster floorplan
set copies {u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 R0 u_slice4 MY u_slice5 MY u_slice6 MY u_slice7 MY}

# The top or a slice copy may have this share of its cells' drivers without parasitics.
set unannotated_share 0.001

# The slice SDC's own uncertainty. Its analysis charges it on top of an output budget, so the
# measure of an output leaves it out.
set setup_uncertainty 27.0
set hold_uncertainty 8.0

set failures {}

proc note {text} {
  global report
  set channel [open $report a]
  puts $channel $text
  close $channel
  puts $text
}

proc fail {text} {
  global failures
  lappend failures $text
  note "FAIL: $text"
}

proc row {args} {
  global rows_file
  set channel [open $rows_file a]
  puts $channel [join $args "\t"]
  close $channel
}

proc stop {text} {
  global mode corner
  fail $text
  note "flat $mode $corner: FAIL"
  row verdict FAIL
  exit 1
}

proc ps {value} {
  return [format %.1f $value]
}

# header
note "Flat timing of llr_cluster with the eight llr_slice copies as modules, mode $mode, corner [string toupper $corner]"
if {$dev} {
  note "DEV RUN: trial inputs, parasitics optional[expr {$ideal ? ", ideal clocks" : ""}]. NOT A SIGN-OFF FIGURE."
  row dev 1
}
note ""
note "Slice port budgets are measured per copy against the mean clock arrival of that copy's own"
note "registers (edge-triggered, SRAM macros left out), the instant from which the slice SDC counts its"
note "port delays with at_mean_arrival. With ideal clocks that instant is the clock edge."
note "  input, maximum:  latest arrival at the slice's first cell on the port net, less the mean late"
note "                   clock arrival; it must not exceed the budget."
note "  input, minimum:  earliest arrival there, less the mean early clock arrival; it must not fall below"
note "                   the minimum input delay (0)."
note "  output, maximum: period - setup uncertainty ($setup_uncertainty) + mean late clock arrival - required time"
note "                   at the slice's driver of the port net, that is the time from the pin to the top's"
note "                   capturing register less what the slice's own analysis already charges; it must not"
note "                   exceed the budget."
note "  output, minimum: mean early clock arrival + hold uncertainty ($hold_uncertainty) - hold required time at"
note "                   the driver; it must not fall below the minimum output delay (0)."
note "The slice's own wire between its pin and its first cell counts on the top's side, which errs"
note "pessimistic against a budget and optimistic against the minimum."
note "Rising and falling transitions are measured separately and the worse is kept."
note ""

# inputs
if {$corner ni {ss ff}} {
  stop "corner $corner is not ss or ff"
}
set lib_dir [setting LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set process [string toupper $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}

# The SRAM has a typical view only, used at both corners.
lappend libraries $lib_dir/fakeram_256x128.lib

set required [concat $libraries [list $slice_netlist $cluster_netlist $sdc_file $budget_file]]
set spefs {}
foreach spef [list $cluster_spef $slice_spef] {
  if {[file exists $spef] || !$dev} {
    lappend required $spef
    lappend spefs $spef
  }
}
foreach path $required {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
if {[llength $spefs] == 1} {
  stop "only one level has parasitics ($spefs)"
}
if {$ideal && !$dev} {
  stop "ideal clocks are allowed only in a DEV run"
}
foreach path [list $slice_netlist $cluster_netlist {*}$spefs $budget_file] {
  note [format "input %-44s %s" $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
}
if {![llength $spefs]} {
  note "input no parasitics"
}
note ""

# port budgets of the slice
proc toml_value {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\["} {
    if {[string index $text end] ne "\]"} {
      error "array spread over several lines: $text"
    }
    set values {}
    foreach item [split [string range $text 1 end-1] ,] {
      set item [string trim $item]
      if {$item ne ""} {
        lappend values [string trim $item \"]
      }
    }
    return $values
  }
  return [string trim $text \"]
}

proc read_budgets {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set budgets {}
  set inside 0
  set entry {}
  foreach line [concat $lines {{[end]}}] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[string index $line 0] eq "\["} {
      if {$inside && ([dict exists $entry input_ns] || [dict exists $entry output_ns])} {
        lappend budgets $entry
      }
      set inside [expr {$line eq {[[timing.port]]}}]
      set entry {}
      continue
    }
    if {$inside && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      dict set entry $key [toml_value $value]
    }
  }
  return $budgets
}

if {[catch {read_budgets $budget_file} budgets] || ![llength $budgets]} {
  stop "no port budget read from $budget_file ($budgets)"
}

# the groups of this mode: name, direction, patterns, minimum and maximum in ps
set groups {}
foreach entry $budgets {
  if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
    continue
  }
  foreach {key direction} {input_ns input output_ns output} {
    if {![dict exists $entry $key]} {
      continue
    }
    lassign [dict get $entry $key] low high
    set patterns [dict get $entry name]
    lappend groups [list [join $patterns ,] $direction $patterns [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
  }
}
if {![llength $groups]} {
  stop "$budget_file holds no port budget for mode $mode"
}
foreach group $groups {
  lassign $group label direction patterns low high
  note [format "budget %-56s %-6s %6s to %6s ps" $label $direction [ps $low] [ps $high]]
}
note ""

# libraries and netlists
suppress_msg 1212
sta::set_thread_count [setting THREADS 2]
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "$library does not read: $message"
  }
}
foreach netlist [list $slice_netlist $cluster_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist does not read: $message"
  }
}
# Without -no_black_boxes a module that is not found becomes an empty box.
if {[catch {link_design -no_black_boxes llr_cluster} message] || ![sta::network_is_linked]} {
  stop "llr_cluster does not link, see the messages above"
}

set instances [get_cells -quiet *]
set slice_count 0
foreach instance $instances {
  if {[get_property $instance ref_name] eq "llr_slice"} {
    incr slice_count
  }
}
foreach {copy orientation} $copies {
  set instance [get_cells -quiet $copy]
  if {![llength $instance]} {
    stop "slice copy $copy is missing from $cluster_netlist"
  }
  if {[get_property $instance ref_name] ne "llr_slice" || ![get_property $instance is_hierarchical]} {
    stop "$copy is not the llr_slice module"
  }
}
if {$slice_count != [dict size $copies]} {
  stop "the cluster holds $slice_count llr_slice instances, not [dict size $copies]"
}
set cell_count [dict create top [expr {[llength $instances] - $slice_count}]]
foreach {copy orientation} $copies {
  dict set cell_count $copy [llength [get_cells -quiet $copy/*]]
}

# parasitics
# The cluster SPEF must come first. A copy's SPEF is then joined to the cluster's nets at the
# slice pins, whereas the cluster SPEF read later would replace those nets and drop the slice's side.
if {[llength $spefs]} {
  if {[catch {read_spef $cluster_spef} message]} {
    stop "$cluster_spef does not read: $message"
  }
  foreach {copy orientation} $copies {
    if {[catch {read_spef -path $copy $slice_spef} message]} {
      stop "$slice_spef does not read under $copy: $message"
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing [dict create top 0]
  foreach {copy orientation} $copies {
    dict set missing $copy 0
  }
  set counted 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count]} {
      incr counted
      note $line
      continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    # The tree's dummy loads drive no net, so they have nothing to annotate. For such a
    # pin the net query returns an empty list or a null object.
    set driven [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $driven] == 0 || [catch {get_full_name $driven}]} {
      continue
    }
    set region [lindex [split $pin /] 0]
    if {![dict exists $missing $region]} {
      set region top
    }
    dict incr missing $region
  }
  if {$counted != 2} {
    stop "report_parasitic_annotation gave no counts"
  }
  dict for {region count} $missing {
    set allowed [expr {int([dict get $cell_count $region] * $unannotated_share)}]
    note [format "parasitics %-9s %6d cells %4d drivers without (%d allowed)" $region [dict get $cell_count $region] $count $allowed]
    if {$count > $allowed} {
      fail "$region has $count drivers without parasitics, more than $allowed"
    }
  }
  if {[llength $failures]} {
    stop "parasitics annotate too few nets"
  }
}

# constraints
# The cluster SDC counts its port delays from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc_file
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
set clock [get_clocks clk]
set period [get_property $clock period]
note ""
note "clock clk, period [ps $period] ps, [expr {$ideal ? "ideal" : "propagated"}]"

# slack
# with_output_to_variable runs its body in a scope of its own and swallows its errors.
proc reported_number {command} {
  with_output_to_variable text $command
  set value [lindex $text end]
  if {![string is double -strict $value]} {
    stop "'$command' gave '$text'"
  }
  return $value
}
set setup_wns [reported_number {report_worst_slack -max -digits 3}]
set setup_tns [reported_number {report_tns -max -digits 3}]
set hold_wns [reported_number {report_worst_slack -min -digits 3}]
set hold_tns [reported_number {report_tns -min -digits 3}]
note [format "setup WNS %8s TNS %10s" [ps $setup_wns] [ps $setup_tns]]
note [format "hold  WNS %8s TNS %10s" [ps $hold_wns] [ps $hold_tns]]
row slack $setup_wns $setup_tns $hold_wns $hold_tns
if {$setup_wns < 0} {
  fail "setup WNS [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  fail "hold WNS [ps $hold_wns] ps"
}

# worst paths, anywhere and across the slice edges
set slice_pins {}
foreach {copy orientation} $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend slice_pins $pin
    }
  }
}
foreach {side title} {max setup min hold} {
  note ""
  note "==== 10 worst $title paths"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
  note ""
  note "==== 10 worst $title paths through a slice pin"
  report_checks -path_delay $side -through $slice_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

# mean clock arrival of each copy's registers
proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set sram_cells {fakeram_256x128}
set late_sum [dict create]
set early_sum [dict create]
set register_count [dict create]
foreach {copy orientation} $copies {
  dict set late_sum $copy 0.0
  dict set early_sum $copy 0.0
  dict set register_count $copy 0
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set copy [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $register_count $copy] || [[[$pin instance] cell] name] in $sram_cells} {
    continue
  }
  set late 0.0
  set early 0.0
  if {!$ideal} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![timed $late] || ![timed $early]} {
      continue
    }
  }
  dict incr register_count $copy
  dict set late_sum $copy [expr {[dict get $late_sum $copy] + $late}]
  dict set early_sum $copy [expr {[dict get $early_sum $copy] + $early}]
}
note ""
note "==== slice clock"
note "copy      orientation  registers  mean late  mean early"
set late_mean [dict create]
set early_mean [dict create]
foreach {copy orientation} $copies {
  set count [dict get $register_count $copy]
  if {$count == 0} {
    stop "$copy has no clocked register"
  }
  dict set late_mean $copy [expr {[dict get $late_sum $copy] / $count}]
  dict set early_mean $copy [expr {[dict get $early_sum $copy] / $count}]
  note [format "%-9s %-12s %9d %10s %11s" $copy $orientation $count [ps [dict get $late_mean $copy]] [ps [dict get $early_mean $copy]]]
}

# timing at the slice's own side of a port: worst {value pin} of each bound, or empty when untimed
proc port_input {net_name late early} {
  set high ""
  set low ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach transition {rise fall} {
      set latest [get_property $pin arrival_max_$transition]
      set earliest [get_property $pin arrival_min_$transition]
      if {[timed $latest] && ($high eq "" || $latest - $late > [lindex $high 0])} {
        set high [list [expr {$latest - $late}] [get_full_name $pin]]
      }
      if {[timed $earliest] && ($low eq "" || $earliest - $early < [lindex $low 0])} {
        set low [list [expr {$earliest - $early}] [get_full_name $pin]]
      }
    }
  }
  return [list $high $low]
}

proc port_output {net_name late early} {
  global period setup_uncertainty hold_uncertainty
  set high ""
  set low ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach transition {rise fall} {
      set latest [get_property $pin arrival_max_$transition]
      set setup_slack [get_property $pin slack_max_$transition]
      set earliest [get_property $pin arrival_min_$transition]
      set hold_slack [get_property $pin slack_min_$transition]
      if {[timed $latest] && [timed $setup_slack]} {
        set top [expr {$period - $setup_uncertainty + $late - ($latest + $setup_slack)}]
        if {$high eq "" || $top > [lindex $high 0]} {
          set high [list $top [get_full_name $pin]]
        }
      }
      if {[timed $earliest] && [timed $hold_slack]} {
        set top [expr {$early + $hold_uncertainty - ($earliest - $hold_slack)}]
        if {$low eq "" || $top < [lindex $low 0]} {
          set low [list $top [get_full_name $pin]]
        }
      }
    }
  }
  return [list $high $low]
}

# slice port budgets, copy by copy
note ""
note "==== slice port budgets, mode $mode (ps)"
note [format "%-9s %-3s %-56s %-4s %8s %8s %8s %8s  %-8s %s" copy or ports dir max budget min floor verdict "worst pins (max, min)"]
foreach {copy orientation} $copies {
  set late [dict get $late_mean $copy]
  set early [dict get $early_mean $copy]
  set measured [dict create]
  set unbudgeted {}
  foreach pin [get_pins $copy/*] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$name eq "clk"} {
      continue
    }
    set group ""
    foreach candidate $groups {
      lassign $candidate label group_direction patterns
      if {$group_direction ne $direction} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group $label
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      lappend unbudgeted $name
      continue
    }
    if {![llength [get_nets -quiet $copy/$name]]} {
      fail "$copy/$name has no net of its name inside the slice"
      continue
    }
    if {$direction eq "input"} {
      set result [port_input $copy/$name $late $early]
    } else {
      set result [port_output $copy/$name $late $early]
    }
    lassign $result high low
    dict lappend measured [list $group $direction] [list $high $low]
  }
  if {[llength $unbudgeted]} {
    fail "$copy: [llength $unbudgeted] pins without a budget in mode $mode ([lrange $unbudgeted 0 4])"
  }

  foreach group $groups {
    lassign $group label direction patterns floor budget
    if {![dict exists $measured [list $label $direction]]} {
      continue
    }
    set high ""
    set low ""
    set untimed 0
    foreach pair [dict get $measured [list $label $direction]] {
      lassign $pair pin_high pin_low
      if {$pin_high eq "" && $pin_low eq ""} {
        incr untimed
      }
      if {$pin_high ne "" && ($high eq "" || [lindex $pin_high 0] > [lindex $high 0])} {
        set high $pin_high
      }
      if {$pin_low ne "" && ($low eq "" || [lindex $pin_low 0] < [lindex $low 0])} {
        set low $pin_low
      }
    }
    set verdict pass
    if {$high eq "" && $low eq ""} {
      set verdict untimed
    }
    if {$high ne "" && [lindex $high 0] > $budget} {
      set verdict FAIL
      fail "$copy $orientation $label $direction: [ps [lindex $high 0]] ps exceeds the budget of [ps $budget] ps at [lindex $high 1]"
    }
    if {$low ne "" && [lindex $low 0] < $floor} {
      set verdict FAIL
      fail "$copy $orientation $label $direction: [ps [lindex $low 0]] ps is below the minimum of [ps $floor] ps at [lindex $low 1]"
    }
    set high_value [expr {$high eq "" ? "-" : [ps [lindex $high 0]]}]
    set low_value [expr {$low eq "" ? "-" : [ps [lindex $low 0]]}]
    set pins "[lindex $high 1] [lindex $low 1]"
    if {$untimed} {
      append pins " ($untimed untimed)"
    }
    note [format "%-9s %-3s %-56s %-4s %8s %8s %8s %8s  %-8s %s" $copy $orientation $label \
      [string range $direction 0 2] $high_value [ps $budget] $low_value [ps $floor] $verdict [string trim $pins]]
    row budget $label $direction $orientation $copy $high_value $budget [lindex $high 1] $low_value $floor [lindex $low 1] $untimed
  }
}

note ""
if {[llength $failures]} {
  note "flat $mode $corner: FAIL, [llength $failures] failures"
  row verdict FAIL
  exit 1
}
note "flat $mode $corner: pass[expr {$dev ? " (DEV run, not a sign-off figure)" : ""}]"
row verdict pass
