# the clock tree is built, so the SDC counts port delays from the mean register arrival
set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]

# routing resources
# A fifth of each layer is held back. With a quarter, as the kit's own setting holds,
# slice routing run 9 ended its thirty passes 95 edges over (M4 42, M5 53, at 38.6% of
# the resources, east of the macro row), and its hold repair then spent minutes on each
# buffer in incremental routes against that overflow. With an eighth, global routing of
# run 16 ended at -14.2 ps, but the detailed router of run 17 still had one violation
# after forty passes (three hours on eight threads), where a fifth had taken nine passes
# in run 15. Whatever overflow is left is reported and passed on to the detailed router,
# as at the top.
set_global_routing_layer_adjustment M2-$max_layer 0.20
pin_access
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose -congestion_iterations 30 \
  -allow_congestion

# repair on global-route parasitics
# Slew and load are repaired with scan_en free, because the tool skips a net held
# constant, and scan_en reaches every clock gate's test enable.
estimate_parasitics -global_routing
repair_design
# After this repair the incremental route of slice routing run 8 was still in maze
# routing after 75 minutes. A trial on the same database that let it stop left 32 cells
# one track over, east of the macros. Each incremental route therefore keeps what is
# left, and the detailed router clears it.
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -max_passes 5
# With one slew repair before the setup repair, the slice still ended this stage with 160
# pins over the 320 ps limit (ring entries' data inputs behind one buffer of 48 loads,
# 406 ps), though that repair had buffered 183 nets. Slew and load are repaired again
# after the setup repair, with scan_en free, to 10% inside the limits, since the routed
# wires came out longer than their estimates (432 ps at sign-off, slice run 5).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# hold in both modes
# Holding scan_en at 1 times the chains' shift paths, which the functional mode leaves out.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
# A repair that reaches the tool's buffer limit (RSZ-0060) is reported and the stage goes
# on, so that the remaining misses reach the routed database and its reports.
file delete $reports_dir/grt_hold_stopped.txt
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  estimate_parasitics -global_routing
  if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "hold repair with scan_en at $mode stopped: $message"
    set stopped [open $reports_dir/grt_hold_stopped.txt a]
    puts $stopped "scan_en $mode: $message"
    close $stopped
  }
}
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair.rpt

# setup on the wires after the hold repair
# The incremental route after the hold repair of run 15 sent a ring read-select net
# round two gcells that the new buffers had filled (-265.3 ps at the end of the stage,
# after the setup repair had reached +0.002 ps), so setup is repaired once more on
# those wires, keeping the hold buffers.
estimate_parasitics -global_routing
repair_timing -setup -max_passes 5 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_setup.rpt

check_placement -verbose
check_antennas -report_file $reports_dir/grt_antennas.txt
global_connect

estimate_parasitics -global_routing
save_stage 5_grt

report_worst_slack -max -digits 1 > $reports_dir/grt_wns.txt
report_tns -max -digits 1 >> $reports_dir/grt_wns.txt
report_worst_slack -min -digits 1 >> $reports_dir/grt_wns.txt
set_case_analysis 1 [get_ports scan_en]
set shift [open $reports_dir/grt_wns.txt a]
puts $shift "shift paths (scan_en at 1), hold"
close $shift
report_worst_slack -min -digits 1 >> $reports_dir/grt_wns.txt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_drv.txt
puts [read [open $reports_dir/grt_wns.txt]]
