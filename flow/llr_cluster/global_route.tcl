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

# no repair on global routes
# After a slew repair on the congested top, the incremental global route ran for over 40
# minutes without finishing, so the top keeps the repairs of its tree stage and is
# repaired again on its extracted wires by the ECO.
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
