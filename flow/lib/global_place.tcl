source $::env(FLOW_LIB)/setup.tcl

# The top's north band placed its landing buffers and crossbar at up to 80% about the
# spine column with 0.60, while its outer thirds stayed empty, so the top spreads wider.
set density [dict get {llr_slice 0.62 llr_cluster 0.45} $level]
# With fences the placer (26Q2) crashes in the timing-driven mode, which resizes the
# netlist between iterations, and the routability-driven mode keeps reverting every
# fence to its first snapshot. A fenced level is placed for wirelength alone.
set modes {}
if {[llength [$block getRegions]] == 0} {
  set modes {-timing_driven -routability_driven}
}
global_placement {*}$modes -density $density -pad_left 1 -pad_right 1

# timing-driven placement leaves its buffers off the supplies
global_connect

# Fences hold the cells in global placement only. They are lifted before repair, so
# that new buffers and legalisation may use any free row, and the level's reports check
# where the cells ended up.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 4_global_place
