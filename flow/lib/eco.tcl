set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# routed parasitics
# Extraction drops the router's patches from the database in memory, and a router that
# then meets the patched wires again finds them all in violation (over a million on the
# trial of slice routing run 11), so the wires are extracted in a session of their own.
set spef $build_dir/eco_before.spef
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
file delete $spef
exec env ECO_EXTRACT=1 [info nameofexecutable] -no_init -no_splash -exit [info script] \
  > $build_dir/logs/eco_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]

set report [open $reports_dir/eco.txt w]
proc eco_figures {report label} {
  set_case_analysis 0 [get_ports scan_en]
  puts $report [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps (func)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set_case_analysis 1 [get_ports scan_en]
  puts $report [format "%-8s hold WNS %7.1f ps  TNS %9.1f ps (scan_en at 1)" $label \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set_case_analysis 0 [get_ports scan_en]
  flush $report
}
eco_figures $report before

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# global routing again
# An incremental route in a session that read a routed database starts from an empty
# grid, and would take the new nets through the most crowded regions. The first global
# route is therefore repeated with the stage's own layer adjustments before the
# incremental route starts.
remove_fillers
pin_access
if {$level eq "llr_cluster"} {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  set_global_routing_layer_adjustment M6-M7 0.05
} else {
  set_global_routing_layer_adjustment M2-$max_layer 0.20
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# SRAM lead on the routed clock
# The tree stage sets the macros' lead on placement parasitics. Routed, the macro branch
# came out slower than its estimate, and slice routing run 11 kept only 41.5 to 45.3 ps
# of lead at FF against the 60 ps planned, while its macro inputs had 244 ps of setup
# slack at SS. The register tree's root is therefore held back here by one more buffer
# beside the clock pin at a time, each about 20 ps at FF, until the smallest lead reaches
# the plan.
if {$level eq "llr_slice"} {
  set macro_lead 60.0
  set macro_pins {}
  foreach inst [find_insts_by_master fakeram_256x128] {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
  proc lead_ff {macro_pins} {
    sta::worst_slack_cmd max
    set registers {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      lappend registers [dict get $corners ff]
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set latest 0.0
    foreach pin $macro_pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set latest [expr {max($latest, [dict get $times clk ff])}]
    }
    return [expr {($mean - $latest) * 1e12}]
  }
  set lead [lead_ff $macro_pins]
  puts $report [format "smallest SRAM lead at FF %.1f ps" $lead]
  set port_net [[$block findBTerm clk] getNet]
  set delays 0
  while {$lead < $macro_lead - 5 && $delays < 3} {
    set first ""
    foreach iterm [$port_net getITerms] {
      if {[string match clk_register_delay* [[$iterm getInst] getName]]} {
        set first $iterm
      }
    }
    if {$first eq ""} {
      error "no register delay buffer on the clock port's net"
    }
    set count 0
    while {[$block findInst clk_register_delay$count] ne "NULL"} {
      incr count
    }
    set location [[$first getInst] getLocation]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_register_delay$count]
    $buffer setLocation [expr {[lindex $location 0] - [ord::microns_to_dbu 2.0]}] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_register_delay${count}_out]
    $net setSigType CLOCK
    $first disconnect
    $first connect $net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    incr delays
    set lead [lead_ff $macro_pins]
    puts $report [format "register delay buffer %s added: smallest SRAM lead at FF %.1f ps" \
      [$buffer getName] $lead]
  }
  flush $report
}

# repair
# Nets over 90% of the slew, load or fanout limits on the wires as routed are split
# first, with scan_en free. On slice routing run 12 the slew and load stage split 7 nets
# after the ECO and routed every wire a second time, which cost about 96 ps of setup and
# still left 6 pins over 320 ps on the new wires, so the splits now come before the
# hold repair and share the ECO's one full reroute, with 10% inside the slew limit for
# the new wires. repair_design is not used here: with 5% margins on the extracted wires
# it changed 346 cells on run 12, most of them in the RX ring.
# Setup is left to the threshold swaps, which change no wire. Cells resized here stalled
# the router where they stood: on cluster routing run 10 setup repair resized 267 cells,
# nearly all in the north band, and the router stopped at 4,827 violations there; on
# slice routing run 12 it stopped at 6,392 and then 14,384 in the RX ring, though both
# placements had routed clean before the ECO.
source $::env(FLOW_LIB)/net_split.tcl
set found [split_violators 288 $reports_dir/eco_drv_before.txt]
puts $report "[expr {[llength $found] / 2}] pins over 90% of a slew, load or fanout limit"
set split_cells [split_nets $found $report]
puts $report "nets split [llength $split_cells]"
flush $report
# Hold is repaired in both modes, scan_en at 0 and at 1, since the threshold swaps after
# this stage judge hold with both modes loaded; on slice routing run 12, whose ECO
# repaired the functional mode alone, hold stood at -33.7 ps there. Setup misses are
# allowed, because the tool otherwise refuses a buffer on any net whose driver also
# starts a failing setup path. The scan chains' hops from one flop's output straight to
# the next flop's scan input are most of the hold misses, and a buffer on that branch
# leaves the driver's other paths as they are. A repair that reaches the tool's buffer
# limit (RSZ-0060) is reported and the stage goes on.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations} message]} {
    puts $report "hold repair with scan_en at $mode stopped: $message"
  }
}
set_case_analysis 0 [get_ports scan_en]
eco_figures $report repaired

# new and resized cells
# A cell moved to another threshold keeps its footprint and pins, so it stays in place and
# its wires stay as routed.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne $master} {
    set pattern {_ASAP7_75t_(R|L|SL)$}
    if {[regsub $pattern [dict get $masters $name] ""] eq [regsub $pattern $master ""]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
puts $report "new or resized cells [llength $changed], threshold swaps $swapped"

# legalisation
# Unchanged cells are locked, so that only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# routing again
# Every signal wire is routed again on the stage's global routes. Routing again only the
# nets of the new cells and the short nets beside them kept the rest as routed, and in
# the RX ring of slice routing run 12 the router then stopped at 6,392, 4,004 and 4,082
# violations in three ECO configurations, the last with hold buffers alone, because it
# never moves a wire that it did not lay. The route stage had reached no violation on
# the same placement from empty wires. Setup that detours cost is left to the threshold
# swaps.
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}
set bins [dict create]
set bin_size [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}
set rerouted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  destroy_wire $net
}
puts $report "nets rerouted [dict size $rerouted]"
global_route -end_incremental -allow_congestion

# fill and routing
set fillers {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
# A router round that cannot finish stops after fifteen passes at the top and thirty in
# the slice. Every signal net that its violations name, and every signal net of the cells
# within 2 um of one, is then routed again from scratch, and the router runs again, for at
# most three rounds. Routing again only the named nets left the same four M3 spacing
# misses to supply via pads in every round. A pin beside a new cell can also be left
# without an access point, which stops the router (DRT-1231). Its net is then routed
# again as well.
# In slice routing run 19 the full reroute stood at 42, 37, 31 and 30 violations after
# its passes 12 to 15, where the routing stage had reached none in 17 passes, and each of
# three rounds then ended with more (99, 116, 180) and left a detour of 74 fF on a ring
# net. So the slice's router gets thirty passes before a round.
set route_passes [expr {$level eq "llr_cluster" ? 15 : 30}]
set route_options [list -output_drc $reports_dir/eco_drc.rpt -verbose 1 -droute_end_iter $route_passes]
proc eco_route {} {
  global route_options
  detailed_route {*}$route_options
}
proc find_net {name} {
  global block
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}
proc reroute_more {names {again 0}} {
  global rerouted
  set more 0
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "no net named $name"
    }
    if {[$net isSpecial]} {
      continue
    }
    if {$again || ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] $net
      destroy_wire $net
      incr more
    }
  }
  return $more
}
# signal nets of the cells within 2 um of a violation
proc nets_near {x0 y0 x1 y1} {
  global bins bin_size
  set margin [ord::microns_to_dbu 2.0]
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set nets {}
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach inst [dict get $bins $bx,$by] {
        set box [$inst getBBox]
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          lappend nets {*}[signal_nets $inst]
        }
      }
    }
  }
  return $nets
}
set rounds 0
set last_markers ""
for {set attempt 1} {$attempt <= 12} {incr attempt} {
  set route_log $build_dir/logs/eco_route$attempt.log
  if {[catch {tee -file $route_log eco_route} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set names {}
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 on $pin, which names no connected pin"
      }
      lappend names [[$iterm getNet] getName]
    }
    set more [reroute_more $names]
    if {$more == 0} {
      error $message
    }
    puts $report "routing attempt $attempt stopped with DRT-1231, $more more nets rerouted"
    flush $report
    continue
  }
  set drc [open $reports_dir/eco_drc.rpt]
  set text [read $drc]
  close $drc
  set violations [regexp -all {violation type:} $text]
  puts $report "routing attempt $attempt ended with $violations violations"
  flush $report
  # In slice routing run 20 every round came back to the one short that the router made
  # beside a supply via stack, an hour and a half a round, so the same markers end the rounds.
  if {$violations == 0 || $rounds >= 3 || $text eq $last_markers} {
    break
  }
  set last_markers $text
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set number {([-0-9.]+)}
  foreach {match x0 y0 x1 y1} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    foreach net [nets_near [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                   [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]] {
      lappend names [$net getName]
    }
  }
  set more [reroute_more [lsort -unique $names] 1]
  if {$more == 0} {
    break
  }
  incr rounds
  puts $report "round $rounds: $more more nets named by violations rerouted"
  flush $report
}

# Extraction drops the router's patches from the wires, so the database is written first.
save_stage 5_eco

# timing after the patch
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_after.spef
}
eco_figures $report after
close $report
puts [read [open $reports_dir/eco.txt]]
