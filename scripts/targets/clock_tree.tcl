foreach input [list $::env(DB_IN) $::env(SDC)] {
  if {![file exists $input]} {
    puts "clock $::env(LEVEL): cannot check: missing $input"
    puts "clock $::env(LEVEL): FAIL"
    exit 1
  }
}
source $::env(FLOW_LIB)/setup.tcl
set_thread_count 2

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc stop {message} {
  global level
  puts "clock $level: cannot check: $message"
  puts "clock $level: FAIL"
  exit 1
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# clock tree from the clk port through buffers, inverters and clock gates
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no net on the clk port"
}
set tree_nets [dict create]
set tree_cells 0
set pending [list [$clock_port getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      continue
    }
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      incr tree_cells
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree_nets [[$output getNet] getName]]} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$tree_cells == 0} {
  stop "no clock tree: clk reaches its sinks without a buffer or inverter"
}

# clock pins of macros and partitions on the tree
set block_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $tree_nets [[$iterm getNet] getName]]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend block_pins $pin
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sram_pins $pin
      }
    }
  }
}

# parasitics
# A routed database is timed only with its extracted parasitics, never with estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} elseif {$routed} {
  stop "the database is routed, so its extracted parasitics must be given (SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# arrivals, midway between early and late as the constraints count them
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
if {[dict size $registers] == 0} {
  stop "clk reaches no register"
}
set report_file $::env(CLOCK_REPORT)
set report [open $report_file w]
puts $report "clock tree of $::env(DB_IN): $tree_cells buffers and inverters, parasitics $parasitics"
set register_means [dict create]
set block_means [dict create]
set block_label [expr {$level eq "llr_cluster" ? "slices" : "macros"}]
foreach corner $corners {
  set times {}
  dict for {pin arrivals} $registers {
    lappend times [expr {[dict get $arrivals $corner] * 1e12}]
  }
  lassign [summary $times] low mean high spread
  dict set register_means $corner $mean
  puts $report [format "%s registers %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
    $corner [llength $times] $low $mean $high $spread]
  puts $report [format "insertion %s %.1f" $corner $mean]

  if {[llength $block_pins] == 0} {
    continue
  }
  set times {}
  foreach pin $block_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [expr {[dict get $arrivals clk $corner] * 1e12}]
  }
  lassign [summary $times] low block_mean high spread
  puts $report [format "%s %-9s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
    $corner $block_label [llength $times] $low $block_mean $high $spread]
  dict set block_means $corner $block_mean
}

# SRAM clock lead
# The macros are clocked about 60 ps ahead of the registers at FF, where their 50 ps hold
# matters. A quarter of the lead either way is accepted.
set macro_lead [expr {[info exists ::env(MACRO_LEAD)] ? $::env(MACRO_LEAD) : 60.0}]
set lead_tolerance [expr {[info exists ::env(MACRO_LEAD_TOLERANCE)] ? $::env(MACRO_LEAD_TOLERANCE) : 15.0}]
if {$level eq "llr_slice" && ([llength $sram_pins] == 0 || "ff" ni $corners)} {
  stop "the SRAM lead needs the SRAM clock pins on the tree and the FF corner"
}
foreach pin $sram_pins {
  set line [format "lead %-36s" [get_full_name $pin]]
  foreach corner $corners {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    set lead [expr {[dict get $register_means $corner] - $arrival * 1e12}]
    append line [format "  %s %6.1f ps" $corner $lead]
    if {$corner eq "ff" && abs($lead - $macro_lead) > $lead_tolerance} {
      fail [format "%s leads the register mean by %.1f ps at FF, budget %.0f +/- %.0f ps" \
        [get_full_name $pin] $lead $macro_lead $lead_tolerance]
    }
  }
  puts $report $line
}
if {[llength $sram_pins] > 0} {
  puts $report [format "SRAM lead budget at FF %.0f +/- %.0f ps" $macro_lead $lead_tolerance]
}

# slice insertion against the top's registers
# The top tree reaches each slice pin earlier than its own registers by the slice's insertion
# delay. The offset left is held to the 30 ps that the port budgets allow for the offset of a
# station's clock from the mean arrival.
set offset_limit 30.0
if {$level eq "llr_cluster"} {
  set slice_report $::env(SLICE_CLOCK_REPORT)
  if {![file exists $slice_report]} {
    stop "missing slice clock report $slice_report"
  }
  puts $report "slice insertion from $slice_report"
  set slice_insertion [dict create]
  foreach line [split [read [open $slice_report]] "\n"] {
    if {[regexp {^insertion (\S+) (\S+)$} $line -> corner value]} {
      dict set slice_insertion $corner $value
    }
  }
  foreach corner $corners {
    if {![dict exists $slice_insertion $corner] || ![dict exists $block_means $corner]} {
      stop "no slice insertion or slice clock pin arrival at $corner"
    }
    set offset [expr {[dict get $block_means $corner] + [dict get $slice_insertion $corner] \
      - [dict get $register_means $corner]}]
    puts $report [format "%s slice pins %.1f + slice insertion %.1f - top registers %.1f = %+.1f ps, limit %.0f" \
      $corner [dict get $block_means $corner] [dict get $slice_insertion $corner] \
      [dict get $register_means $corner] $offset $offset_limit]
    if {abs($offset) > $offset_limit} {
      fail [format "slice registers are %+.1f ps off the top's mean arrival at %s" $offset $corner]
    }
  }
}
close $report

if {"ss" in $corners} {
  report_clock_skew -setup -scenes ss -digits 1 >> $report_file
}
if {"ff" in $corners} {
  report_clock_skew -hold -scenes ff -digits 1 >> $report_file
}

puts [read [open $report_file]]
foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures] > 0} {
  puts "clock $level: FAIL"
  exit 1
}
puts "clock $level: PASS"
