# the clock tree is built, so the SDC counts port delays from the mean register arrival
set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]

# routing resources
# A quarter of each layer is held back, as the kit's own setting does. The top's long
# buses need M6 and M7 over the slices and in the spine, where nothing else competes for
# them, so those layers keep nearly all their tracks.
set_global_routing_layer_adjustment M2-$max_layer 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# At the crossbar each pass took 2 to 15 minutes and 18 passes did not clear it, so the
# router stops after 10, and the overflow left is reported and passed on to detailed
# routing.
pin_access
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose \
  -congestion_iterations 10 -allow_congestion

# repair on global routes
# The routed top of global routing run 3 lost another 113 ps of setup over its global
# routes, most of it at crossbar drivers (AO222x2, OR3x1) whose wires to the data
# registers came out longer than estimated. Slew and load are repaired first, with
# scan_en free as in the slice, then setup, then hold in both modes. Buffers stay where
# the slew repair put them. Routed nets of run 5 carried up to 14% more load than their
# global routes (a crossbar select at 31.9 fF for 28), and its routed setup was 71 ps
# below the stage's end, so the slew and load repair keeps 20% inside the limits and the
# setup repair aims 20 ps above the clock.
estimate_parasitics -global_routing
puts "grt repair: slew start [clock format [clock seconds] -format %T]"
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
puts "grt repair: slew done [clock format [clock seconds] -format %T]"

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts "grt repair: setup start [clock format [clock seconds] -format %T]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 5 -setup_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
puts "grt repair: setup done [clock format [clock seconds] -format %T]"
report_worst_slack -max -digits 1

set hold_margin 5
file delete $reports_dir/grt_hold_stopped.txt
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  estimate_parasitics -global_routing
  if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations} message]} {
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
puts "grt repair: hold done [clock format [clock seconds] -format %T]"

check_placement -verbose
check_antennas -report_file $reports_dir/grt_antennas.txt
global_connect

estimate_parasitics -global_routing
save_stage 5_grt

set_case_analysis 0 [get_ports scan_en]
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
