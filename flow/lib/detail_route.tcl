set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# fill
# Filler and decap cells go in ahead of the router, which then keeps its wires clear of
# them. Decap placed after routing can break spacing to the wires. Every threshold needs
# its own fillers, since a gap takes the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

set route_options [list -output_drc $reports_dir/route_drc.rpt \
  -verbose 1]
# On the congested top of global routing run 3 the router cleared only a tenth of its
# violations a pass after the fifth (2,543 left after the twelfth, 2 h 15 min on 14
# threads). With the north band spread out, run 7 went from 37,942 to 41 in seven passes,
# so the top stops after the pass numbered 15 at the latest, and the database and report
# show whatever is left.
if {$level eq "llr_cluster"} {
  lappend route_options -droute_end_iter 15
}
detailed_route {*}$route_options

# The kit's technology LEF has no antenna rules, so the check only records that.
check_antennas -report_file $reports_dir/route_antennas.txt

save_stage 5_route
