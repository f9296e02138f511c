set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]

global_connect

# names
# Verilog keeps nets and instances in one name space. The top's tree stage gave some of
# its buffers and their output nets the same name (clk_trunk_0, clk_balance_0 and 526
# more on the top of global routing run 3), so its netlist did not read in Yosys or
# Icarus and the sign-off checks found those clock nets without parasitics. Such a net
# takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    if {![$net rename $new_name]} {
      error "net $name could not be renamed to $new_name"
    }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

save_stage 6_final
write_def $build_dir/6_final.def
# the netlist leaves out cells with no logic: taps, fillers and decaps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# extraction
# The kit's rules hold one corner, so one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# timing on extracted parasitics, functional mode
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1 > $reports_dir/final_wns.txt
report_tns -max -digits 1 >> $reports_dir/final_wns.txt
report_worst_slack -min -digits 1 >> $reports_dir/final_wns.txt
report_tns -min -digits 1 >> $reports_dir/final_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/final_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_drv.txt
report_design_area > $reports_dir/final_area.txt
report_cell_usage -file $reports_dir/final_cells.txt

# cell area by cause
# Each cell is put down to the step that made it, by the name that step gives it, so
# that the growth from the placed netlist to the final layout can be read by cause.
set causes {
  {^(TAP_|PHY_EDGE|FILLER|DECAP)} "taps, end caps, fill and decap"
  {^(clkbuf|clkload|clk_|macro_|cts_)|_clkbuf$|_copy[0-9]+$} "clock tree and clock-gate copies"
  {^hold} "hold repair"
  {^(rebuffer|clone|gate_clone|split|sizeup)} "setup repair"
  {^(place|load_slew|wire|max_cap|max_length|fanout|input|output)} "slew, load and port buffers"
}
set area_by [dict create]
set count_by [dict create]
set other_prefixes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [lindex [split [$inst getName] .] end]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cause "synthesis and scan"
  foreach {pattern label} $causes {
    if {[regexp $pattern $name] || ($label eq [lindex $causes 1] && [regexp $pattern [$master getName]])} {
      set cause $label
      break
    }
  }
  if {$cause eq "synthesis and scan" && ![regexp {^_|\[|^u_} $name]} {
    regsub {[0-9_]+$} $name {} prefix
    dict incr other_prefixes $prefix
  }
  dict incr count_by $cause
  dict set area_by $cause [expr {[dict exists $area_by $cause] ? [dict get $area_by $cause] + $area : $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $reports_dir/final_cells_by_cause.txt w]
puts $report [format "%-36s %8s %10s %8s" cause cells "area um2" "of core"]
dict for {cause count} $count_by {
  set area [dict get $area_by $cause]
  puts $report [format "%-36s %8d %10.1f %7.2f%%" $cause $count $area [expr {100.0 * $area / $core_area}]]
}
puts $report "names counted as synthesis that do not look like synthesis names:"
dict for {prefix count} $other_prefixes {
  if {$count >= 5} {
    puts $report [format "  %-30s %6d" $prefix $count]
  }
}
close $report
puts [read [open $reports_dir/final_wns.txt]]
