set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# timing on the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}
set_case_analysis 0 [get_ports scan_en]

set report [open $reports_dir/eco.txt w]
proc eco_figures {report label} {
  puts $report [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  flush $report
}
eco_figures $report before

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# Setup is repaired on the extracted wires, whose select and bus nets carry far more load
# than the global route's estimate, by cell size and threshold alone. Buffering would
# build its trees from global routes, which no longer match the routed nets (RSZ-0074),
# and a pin swap or a removed buffer would change nets that the list below misses. Hold
# follows with setup misses allowed, because the tool otherwise refuses a buffer on any
# net whose driver also starts a failing setup path. The scan chains' hops from one
# flop's output straight to the next flop's scan input are most of the hold misses, and
# a buffer on that branch leaves the driver's other paths as they are.
remove_fillers
global_route -start_incremental

# Slew, load and fanout are repaired on the extracted wires first, with scan_en free,
# because the routed wires came out longer than global routing's estimate: slice routing
# run 6 reached sign-off with 115 pins over the 320 ps slew limit at SS, though global
# routing had repaired to 10% inside it. Every wire is routed again below, so new
# buffers are routed with the rest.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_drv_repaired.txt

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -max_passes 10
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts $report "new or resized cells [llength $changed]"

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

# With only the changed nets' wires removed, the router assigned tracks to every net
# again beside the old wires, and its violations passed a million within minutes. Every
# signal wire is therefore removed and the whole block routed again on the updated
# guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "nets rerouted $rerouted"
# On slice routing run 11 this route stopped with GRT-0232 (congestion too high), so
# whatever overflow is left goes on to the detailed router, which clears it.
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
set route_options [list -output_drc $reports_dir/eco_drc.rpt -verbose 1]
if {$level eq "llr_cluster"} {
  lappend route_options -droute_end_iter 15
}
detailed_route {*}$route_options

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
