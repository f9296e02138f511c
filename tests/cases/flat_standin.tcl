# netlist and placement-estimated parasitics of a placed database, for trial runs of flat timing
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}

read_db $::env(DB_IN)
set level [[ord::get_db_block] getName]

# taps and end caps have no liberty cell
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$level eq "llr_cluster"} {
  set_wire_rc -signal -layer M5
}
estimate_parasitics -placement -spef_file $out_dir/$level.spef
