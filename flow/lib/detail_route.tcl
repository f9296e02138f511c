set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]
set_thread_count 8

# fill
# Filler and decap cells go in ahead of the router, which then keeps its wires clear of
# them. Decap placed after routing can break spacing to the wires.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

set route_options [list -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $max_layer -verbose 1]
detailed_route {*}$route_options

# The kit's technology LEF has no antenna rules, so the check only records that.
check_antennas -report_file $reports_dir/route_antennas.txt

save_stage 5_route
