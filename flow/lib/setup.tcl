set_thread_count 4

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]

# liberty by corner
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {ss SS tt TT ff FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }

  # the SRAM has a typical view only, used at both corners
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

  if {$level eq "llr_cluster"} {
    read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
  }
}

# design
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  if {$level eq "llr_cluster"} {
    read_lef $::env(SLICE_LEF)
  }
  read_verilog $::env(NETLIST)
  link_design $level
}
set block [ord::get_db_block]

# constraints
# The markers bound the SDC's own messages, which CI searches for objects not found.
set sdc_file $::env(SDC)
if {[file exists $sdc_file]} {
  puts "SDC-READ-BEGIN $sdc_file"
  read_sdc $sdc_file
  puts "SDC-READ-END"

  # The flow leaves scan_en free, so that its tree is built and its paths are repaired.
  # The sign-off modes hold it by case analysis.
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]
  }
} elseif {[info exists ::env(PNR_DEV)] && $::env(PNR_DEV) eq "1"} {
  puts "ERROR: $sdc_file is missing. Development run only: clk is given a bare 889 ps clock."
  create_clock -name clk -period 889 [get_ports clk]
} else {
  puts "ERROR: $sdc_file is missing"
  exit 1
}

# parasitics estimate
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# The platform's signal RC averages the low layers. The top's long buses route on M5 to
# M7, so the cluster estimates its signal nets on M5, the slower of the layers they use.
if {$level eq "llr_cluster"} {
  set_wire_rc -signal -layer M5
}
if {$level eq "llr_cluster"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set slice_max_layer M5
set cluster_max_layer M7
set max_layer [expr {$level eq "llr_slice" ? $slice_max_layer : $cluster_max_layer}]
# Clock layers
# The slice's clock nets may take every signal layer. On M4 and M5 alone, the detailed
# router of slice routing run 21 took a ring leaf's wire to a flop 10 um away, beyond
# the M5 supply strap pair at x 129.5 um, 30 um north and back to cross the pair on M2
# (3.3 kohm to that pin, 85.1 ps of clock slew at TT against 60 ps); whole slice run 14
# failed on it. The same global routing database, routed again with clocks on M2 to M5,
# had no clock pin over 37.9 ps at TT, but slice routing run 22, built with these layers
# from the floorplan on, has two ring registers at 105 ps behind the same detour round
# the same strap pair, so the layers alone do not prevent it. The top keeps its clocks on
# M4 and above.
set clock_min_layer [expr {$level eq "llr_slice" ? "M2" : "M4"}]
if {[llength [$block getRows]] > 0} {
  set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}
