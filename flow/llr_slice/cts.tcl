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

# Each gate and copy takes its test enable from the scan_en leaf of one of its own
# sinks, which placement's tree already brings beside it. Hung on the original gate's
# net, the copies spread that net over the ring, and routing run 6 left their test
# enables at 413.8 ps of slew behind one buffer and 45 fF of wire.
proc local_test_enable {sinks fallback} {
  foreach sink $sinks {
    set enable [[$sink getInst] findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      return [$enable getNet]
    }
  }
  return $fallback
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
  set test_enable [local_test_enable [lindex $groups 0] [[$gate findITerm SE] getNet]]
  [$gate findITerm SE] disconnect
  [$gate findITerm SE] connect $test_enable
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm SE] connect [local_test_enable $group [[$gate findITerm SE] getNet]]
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

# macro branch
# The macros hang on a branch of their own from the clock pin, so that no macro sits on a
# bare wire from a register leaf (three did in slice routing run 6, 120 to 180 um long,
# which left them leading by -1.3 to 9.3 ps at FF). A trunk of buffers runs from the pin to
# the middle of the macro row, where one driver feeds a buffer beside each macro's clock
# pin. Hold matters at FF, so the lead is set there.
proc pin_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc branch_buffer {name x y input} {
  global block macro_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc macro_mean {corner} {
  set times {}
  foreach pin [macro_clock_pins] {
    lappend times [arrival_ps $pin $corner]
  }
  return [mean $times]
}

set port_net [[$block findBTerm clk] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots $iterm
}
lassign [pin_center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set pin_x [expr {$pin_x - [ord::microns_to_dbu 3.0]}]

set pins_x {}
set pins_y {}
foreach inst $macros {
  lassign [pin_center [[$inst findITerm clk] getBBox]] x y
  lappend pins_x $x
  lappend pins_y $y
}
set row_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
set row_y [expr {[tcl::mathfunc::max {*}$pins_y] + [ord::microns_to_dbu 3.0]}]

# trunk, one buffer every 100 um
# A stage of BUFx12 and 40 um of wire took about 23 ps at FF, so the trunk is kept short.
set trunk_length [expr {abs($pin_x - $row_x) + abs($pin_y - $row_y)}]
set trunk_count [expr {max(1, int(ceil($trunk_length / double([ord::microns_to_dbu 100.0]))))}]
set net $port_net
set trunk {}
for {set index 0} {$index < $trunk_count} {incr index} {
  set share [expr {double($index) / $trunk_count}]
  set x [expr {int($pin_x + ($row_x - $pin_x) * $share)}]
  set y [expr {int($pin_y + ($row_y - $pin_y) * $share)}]
  set buffer [branch_buffer macro_trunk$index $x $y $net]
  lappend trunk $buffer
  set net [[$buffer findITerm Y] getNet]
}
set row_driver [branch_buffer macro_row_driver $row_x $row_y $net]
set row_net [[$row_driver findITerm Y] getNet]
foreach inst $macros {
  lassign [pin_center [[$inst findITerm clk] getBBox]] x y
  set name [$inst getName]
  set buffer [branch_buffer ${name}_clkbuf [expr {$x + [ord::microns_to_dbu 3.0]}] $y $row_net]
  [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
}
estimate_parasitics -placement
set register_mean_ff [mean [register_arrivals ff]]
set macro_mean_ff [macro_mean ff]
puts [format "macro branch: %d trunk buffers, macros at %.1f ps, registers at %.1f ps (FF)" \
  $trunk_count $macro_mean_ff $register_mean_ff]

# delay in front of the register tree
# The branch reaches the macros about as late as the register tree reaches its 10,302
# sinks (142 ps against 160 ps at FF on the first trial), so the register tree's root is
# held back by buffers beside the pin until the registers come the lead after the macros.
set delay_buffer BUFx16f_ASAP7_75t_L
set register_delays 0
while {$register_mean_ff - $macro_mean_ff < $macro_lead - 5 && $register_delays < 8} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clk_register_delay$register_delays]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu [expr {2.0 * ($register_delays + 1)}]]}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_register_delay${register_delays}_out]
  $net setSigType CLOCK
  foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set register_roots [list [$buffer findITerm A]]
  incr register_delays
  estimate_parasitics -placement
  set register_mean_ff [mean [register_arrivals ff]]
  set macro_mean_ff [macro_mean ff]
  puts [format "register delay %d: macros at %.1f ps, registers at %.1f ps (FF)" \
    $register_delays $macro_mean_ff $register_mean_ff]
}

# delay in front of the macro branch, where it comes too early
set first [lindex $trunk 0]
set macro_delays 0
while {$register_mean_ff - $macro_mean_ff > $macro_lead + 5 && $macro_delays < 8} {
  set input [[$first findITerm A] getNet]
  [$first findITerm A] disconnect
  lassign [pin_center [$first getBBox]] x y
  set delay [branch_buffer macro_delay$macro_delays [expr {$x - [ord::microns_to_dbu 2.0]}] $y $input]
  [$first findITerm A] connect [[$delay findITerm Y] getNet]
  incr macro_delays
  estimate_parasitics -placement
  set macro_mean_ff [macro_mean ff]
  puts [format "macro delay %d: macros at %.1f ps, registers at %.1f ps (FF)" \
    $macro_delays $macro_mean_ff $register_mean_ff]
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

# slew and load, with scan_en free
# The gate copies add loads to the enable and test enable nets of the placed design,
# which are repaired here once the copies stand.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect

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
