source $::env(FLOW_LIB)/setup.tcl

set density [dict get {llr_slice 0.62 llr_cluster 0.60} $level]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# timing-driven placement leaves its buffers off the supplies
global_connect

save_stage 4_global_place
