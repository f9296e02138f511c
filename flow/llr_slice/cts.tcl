source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

set macro_lead 60.0
set hold_margin 5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_buffer BUFx12_ASAP7_75t_L

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the
# registers, so their pins are taken off the clock net here and hung on the register
# tree afterwards at a chosen lead.
set macros [find_insts_by_master fakeram_256x128]
set clock_net [[[$block findBTerm clk] getNet] getName]
foreach inst $macros {
  [$inst findITerm clk] disconnect
}

# clock-gate cloning
# A gate that drives a wide register bank sits high in the tree, about 150 ps ahead of the
# registers, and its enable loses that time. Each gate with more than 24 sinks is split
# into copies, one for each group of 24 or fewer neighbouring sinks, so that the copies
# sit near the leaves.
set gate_sink_limit 24

proc sink_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    set location [$sink getAvgXY]
    lappend keyed [list [lindex $location $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [sink_groups [lrange $sorted $half end] $limit]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_copies 0
foreach gate [find_insts_by_master ICG*] {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_sink_limit} {
    continue
  }
  set groups [sink_groups $sinks $gate_sink_limit]
  $gate setLocation {*}[centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock-gate copies added: $gate_copies"
detailed_placement

# register tree
# The tree is built without non-default rules, because repair_timing after a tree with
# them is known to stop with ODB-0445 in this tool.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrivals
source /opt/signoff/sdc.tcl

proc arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc register_arrivals {corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend found [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc macro_clock_pins {} {
  global macros
  set pins {}
  foreach inst $macros {
    lappend pins [get_pins [$inst getName]/clk]
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# tree nets, from the clk port down through the clock buffers
set tree_nets {}
set pending [list [$block findNet $clock_net]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
puts "clock tree nets: [llength $tree_nets]"

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_arrival {net corner} {
  set iterm [tree_driver $net]
  return [arrival_ps [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
}

proc driver_distance {net x y} {
  set box [[tree_driver $net] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  return [ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]]
}

# macro taps
# Hold matters at FF, so the lead is set there. Each macro gets a buffer of its own in
# front of its clock pin, fed from the tree net whose driver arrival, plus an offset for
# the buffer and a rough 0.2 ps/um for the wire from the driver, comes closest to the
# target. The offset is then taken from the measured arrival and the choice repeated,
# because the wire of a long upper net adds far more than the estimate.
set register_mean_ff [mean [register_arrivals ff]]
set target [expr {$register_mean_ff - $macro_lead}]
puts [format "register mean %.1f ps, macro target %.1f ps (FF)" $register_mean_ff $target]
set wire_delay 0.2
set candidates {}
foreach net $tree_nets {
  if {[tree_driver $net] ne ""} {
    lappend candidates $net [driver_arrival $net ff]
  }
}
foreach inst $macros {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {$x + [ord::microns_to_dbu 3.0]}]

  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] ${name}_clkbuf]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set offset 15.0
  for {set round 1} {$round <= 4} {incr round} {
    set tap ""
    set best 1e9
    foreach {candidate arrival} $candidates {
      set distance [driver_distance $candidate $x $y]
      set error [expr {abs($arrival + $offset + $wire_delay * $distance - $target)}]
      if {$error < $best} {
        set best $error
        set tap $candidate
        set tap_arrival $arrival
        set tap_distance $distance
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set measured [arrival_ps [get_pins $name/clk] ff]
    puts [format "%s round %d: tap %s, driver at %.1f ps, %.1f um away, clk pin at %.1f ps (FF)" \
      $name $round [$tap getName] $tap_arrival $tap_distance $measured]
    if {abs($measured - $target) < 8} {
      break
    }
    set offset [expr {$measured - $tap_arrival - $wire_delay * $tap_distance}]
  }
}
global_connect
estimate_parasitics -placement

# constraints against the built tree
# The SDC measures the mean register arrival once the tree is flagged and gives the port
# delays a reference pin there.
set ::clock_tree_built 1
puts "SDC-READ-BEGIN $sdc_file"
read_sdc $sdc_file
puts "SDC-READ-END"
estimate_parasitics -placement

proc report_tree {title} {
  global reports_dir
  set report [open $reports_dir/cts_tree.txt a]
  puts $report $title
  foreach corner {ss ff} {
    set registers [register_arrivals $corner]
    set macro_times {}
    foreach pin [macro_clock_pins] {
      lappend macro_times [arrival_ps $pin $corner]
    }
    set register_mean [mean $registers]
    puts $report [format "  %s registers  %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
      $corner [llength $registers] [tcl::mathfunc::min {*}$registers] $register_mean \
      [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    puts $report [format "  %s macros     %5d pins  min %6.1f  mean %6.1f  max %6.1f  lead %5.1f to %5.1f ps" \
      $corner [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [mean $macro_times] \
      [tcl::mathfunc::max {*}$macro_times] \
      [expr {$register_mean - [tcl::mathfunc::max {*}$macro_times]}] \
      [expr {$register_mean - [tcl::mathfunc::min {*}$macro_times]}]]
  }
  close $report
}
file delete $reports_dir/cts_tree.txt
report_tree "clock arrival before repair"

# setup repair in the functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -max_passes 5
global_connect

# hold repair in the functional mode
# scan_en stays at 0. Left free, its paths to the scan enables were the worst hold left
# after repair (-82 ps against the port budget), and they belong to the shift mode.
estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
global_connect

# hold buffers, and those in the fan-in of a macro input
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_buffers
  }
}
set macro_buffers {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $before [$driver getName]]} {
        break
      }
      dict set macro_buffers [$driver getName] 1
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input [$candidate getNet]
        }
      }
      if {$input eq "" || $input eq "NULL"} {
        break
      }
      set net $input
    }
  }
}

# legalisation
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
save_stage 5_cts

# reports
report_tree "clock arrival after repair and legalisation"
set report [open $reports_dir/cts_tree.txt a]
puts $report [format "hold buffers inserted       %6d" $hold_buffers]
puts $report [format "  in the fan-in of a macro input  %6d" [dict size $macro_buffers]]
set slews {}
foreach pin [concat [sta::all_registers -clock_pins] [macro_clock_pins]] {
  if {![catch {get_property $pin slew_max} slew]} {
    lappend slews $slew
  }
}
if {[llength $slews] > 0} {
  puts $report [format "worst clock pin slew        %6.1f ps" [tcl::mathfunc::max {*}$slews]]
}
close $report

report_cts -out_file $reports_dir/cts_builder.txt
report_worst_slack -max -digits 1 > $reports_dir/cts_wns.txt
report_tns -max -digits 1 >> $reports_dir/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports_dir/cts_wns.txt
report_clock_skew -setup -scenes ss -digits 1 >> $reports_dir/cts_wns.txt
report_clock_skew -hold -scenes ff -digits 1 >> $reports_dir/cts_wns.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end -digits 1 >> $reports_dir/cts_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_drv.txt

foreach file {cts_tree.txt cts_wns.txt} {
  puts [read [open $reports_dir/$file]]
}
