proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views_dir [setting VIEWS_DIR build/handoff/llr_cluster]
set corner [setting CORNER ss]
set out_dir [setting OUT_DIR build/llr_cluster/reports]
set report_file $out_dir/handoff_timing_$corner.txt
file mkdir $out_dir
file delete -force $report_file

# clock and port budgets of constraints/llr_cluster.func.sdc
# Each budget counts from the mean arrival at the cluster's registers, so the die brings the
# clock to the clk pin early by the insertion mean that the view session measured.
set period 889.0
set setup_uncertainty 27.0
set hold_uncertainty 8.0
set output_load 5.0
set budgets {
  pcs_*             input  311 {pcs_*}
  txl_*             output 400 {txl_*}
  up_credit         input  578 {up_credit*}
  "up_* outputs"    output 578 {up_valid* up_first* up_last* up_port* up_data* up_reset}
}
set voltages {ss 0.63 tt 0.70 ff 0.77}

proc note {text} {
  global report_file
  set channel [open $report_file a]
  puts $channel $text
  close $channel
  puts $text
}

proc stop {text} {
  global corner
  note "FAIL: $text"
  note "handoff timing [string toupper $corner]: FAIL"
  exit 1
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc ps {value} {
  return [format %+.1f $value]
}

proc check {} {
  global views_dir corner out_dir period setup_uncertainty hold_uncertainty output_load budgets voltages

  # files of the corner
  if {![dict exists $voltages $corner]} {
    stop "no corner $corner, only [dict keys $voltages]"
  }
  set liberty_file $views_dir/llr_cluster_$corner.lib
  set insertion_file $views_dir/insertion_$corner.txt
  foreach file [list $liberty_file $insertion_file] {
    if {![file exists $file]} {
      stop "missing $file"
    }
  }

  # insertion delay
  set lines [split [string trim [read_text $insertion_file]] \n]
  set pattern {^(\w+) registers +(\d+) pins +min +([-\d.]+) +mean +([-\d.]+) +max +([-\d.]+) ps$}
  if {[llength $lines] != 1 || ![regexp $pattern [lindex $lines 0] -> name registers early mean late]} {
    stop "unparsed line in $insertion_file: [lindex $lines 0]"
  }
  if {$name ne $corner} {
    stop "$insertion_file is measured at $name"
  }

  # corner and clock tree paths of the view
  set liberty [read_text $liberty_file]
  if {![regexp {\mnom_voltage\s*:\s*([\d.]+)\s*;} $liberty -> voltage]} {
    stop "no nom_voltage in $liberty_file"
  }
  if {abs($voltage - [dict get $voltages $corner]) > 0.001} {
    stop "$liberty_file is characterized at $voltage V, not at the [dict get $voltages $corner] V of [string toupper $corner]"
  }
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $type]
    if {![regexp $pattern $liberty -> tree($type)]} {
      stop "no $type clock tree path on clk in $liberty_file"
    }
  }
  if {$mean < $tree(min) || $mean > $tree(max)} {
    stop "insertion mean $mean ps lies outside the view's clock tree paths, $tree(min) to $tree(max) ps"
  }

  # liberty, every line taken
  sta::redirect_string_begin
  set failed [catch {read_liberty $liberty_file} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    stop "liberty not read: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    stop "liberty line not taken: $line"
  }
  set cell [get_lib_cells -quiet llr_cluster_$corner/llr_cluster]
  if {$cell eq ""} {
    stop "no cell llr_cluster in library llr_cluster_$corner"
  }

  # die stand-in: the cluster alone under a top with the same ports
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    regexp {^(\w+)(\[\d+:\d+\])?$} [$port bus_name] -> name range
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
  }
  $ports finish
  set netlist $out_dir/handoff_top_$corner.v
  set channel [open $netlist w]
  puts $channel "module handoff_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  llr_cluster u_cluster ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design handoff_top

  # die clock and budgets
  # The arcs count from the clk pin and hold the cluster's insertion, which a propagated
  # clock keeps; with an ideal clock STA takes the clock tree paths out of them. Each
  # budget is then applied one insertion mean after the clock edge at the pin.
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
  set_load $output_load [all_outputs]
  foreach {label direction budget patterns} $budgets {
    set group [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay -clock clk -max [expr {$mean + $budget}] $group
      set_input_delay -clock clk -min $mean $group
    } else {
      set_output_delay -clock clk -max [expr {$budget - $mean}] $group
      set_output_delay -clock clk -min [expr {-$mean}] $group
    }
  }

  # port arcs against the budgets
  note "Cluster timing view read back at [string toupper $corner], $liberty_file"
  note [format "clock %.0f ps, uncertainty %.0f ps setup and %.0f ps hold, insertion mean %.1f ps (clock tree paths %.1f to %.1f ps)" \
    $period $setup_uncertainty $hold_uncertainty $mean $tree(min) $tree(max)]
  note "The cluster's share is the cycle less the budget and the setup slack, so it holds the arcs and the setup uncertainty."
  note ""
  note [string trimright [format "%-14s %-4s %5s %7s %8s %8s %8s  %-22s %8s  %-22s" \
    ports dir pins budget allowed cluster setup "worst setup" hold "worst hold"]]
  set over 0
  foreach {label direction budget patterns} $budgets {
    set ports [get_ports $patterns]
    set endpoints $ports
    if {$direction eq "input"} {
      set endpoints [get_pins [lmap pattern $patterns {string cat u_cluster/ $pattern}]]
    }
    if {[llength $ports] == 0 || [llength $endpoints] != [llength $ports]} {
      stop "[llength $ports] ports and [llength $endpoints] cluster pins match $label"
    }
    set worst [dict create max {1e30 ""} min {1e30 ""}]
    foreach endpoint $endpoints {
      regsub {^u_cluster/} [get_full_name $endpoint] {} name
      foreach side {max min} {
        set slack [get_property $endpoint slack_$side]
        if {![string is double -strict $slack] || $slack > 1e20} {
          stop "$name has no [expr {$side eq "max" ? "setup" : "hold"}] arc in the view"
        }
        if {$slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack $name]
        }
      }
    }
    lassign [dict get $worst max] setup setup_port
    lassign [dict get $worst min] hold hold_port
    set verdict ""
    if {$setup < 0 || $hold < 0} {
      incr over
      set verdict "  over"
    }
    note [string trimright [format "%-14s %-4s %5d %7.0f %8.1f %8.1f %8s  %-22s %8s  %-22s%s" \
      $label [expr {$direction eq "input" ? "in" : "out"}] [llength $ports] $budget \
      [expr {$period - $budget}] [expr {$period - $budget - $setup}] [ps $setup] $setup_port [ps $hold] $hold_port $verdict]]
  }
  note ""
  note "handoff timing [string toupper $corner]: read, $over of [expr {[llength $budgets] / 4}] port groups over budget"
}

if {[catch check message]} {
  stop "check did not run: $message"
}
