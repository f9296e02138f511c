source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

# tie cells
# Synthesis leaves one tie cell for each constant. On the top one TIELO drove 280
# crossbar inputs in the north band from the middle of the die (a net 270 x 400 um, 7 ns
# of slew on global routes), so each load there gets a tie cell of its own beside it. The
# scan stage's ties are held, since the chains replace them after placement. The slice's
# routed netlist has no tie net of more than 20 pins, so the slice keeps its ties.
if {$level eq "llr_cluster"} {
  set held {}
  foreach net [$block getNets] {
    if {[string match scan_tie_low_* [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach vt {R L SL} {
    repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$vt/L
    repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$vt/H
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# port buffers
# Every port of the top switches through a buffer at its pin. In whole cluster run 4,
# up_credit[0] reached its credit register with none, and the scan_in and rst_n ports
# missed hold by up to 7.9 ps at FF with no cell between pin and register.
if {$level eq "llr_cluster"} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
}

estimate_parasitics -placement

# The top's long buses get repeaters at most 150 um apart, the spacing at which the
# measured BUFx12 chain on M5 was fastest. The slice keeps the tool's own limit.
set repair_options {}
set timing_options {}
if {$level eq "llr_cluster"} {
  set repair_options {-max_wire_length 150}
  # Setup repair removed the repeaters in between, which left 466 um of bare wire on the
  # scan output of one slice, so on the top it keeps them.
  set timing_options {-skip_buffer_removal}
}
repair_design {*}$repair_options
global_connect

# setup repair before legalisation, so that placed slack shows what the RTL leaves
# scan_en is held at 0 here as in the func mode; its own tree was buffered above
if {[llength [get_ports -quiet scan_en]] > 0} {
  set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -placement
repair_timing -setup -max_passes 5 {*}$timing_options
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
optimize_mirroring

# fence edges
# The fences are lifted after global placement, and with a 56.16 um north band
# legalisation pushed two crossbar registers 2.2 um past the centre fence's edge. A named
# top cell outside its fence is put a row inside it and the rows are legalised again.
if {$level eq "llr_cluster"} {
  source $::env(FLOW_DIR)/llr_cluster/top_logic.tcl
  set areas [top_areas]
  set row [ord::microns_to_dbu 2.16]
  set returned 0
  foreach inst [$block getInsts] {
    set area [top_area_of [$inst getName]]
    if {$area eq ""} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance 1e18
    foreach fence [dict get $areas $area] {
      lassign [lmap value $fence {ord::microns_to_dbu $value}] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set distance 0
        break
      }
      set inside_x [expr {min(max($x, $x0 + $row), $x1 - $row)}]
      set inside_y [expr {min(max($y, $y0 + $row), $y1 - $row)}]
      set reach [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$reach < $distance} {
        set distance $reach
        set target [list $inside_x $inside_y]
      }
    }
    if {$distance > 0} {
      lassign $target inside_x inside_y
      $inst setLocation [expr {$inside_x - [$box getDX] / 2}] [expr {$inside_y - [$box getDY] / 2}]
      incr returned
    }
  }
  puts "named top cells put back into their fences: $returned"
  if {$returned > 0} {
    detailed_placement
  }
}
check_placement -verbose

# functional timing again holds scan_en at 0
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
save_stage 4_place
write_def $build_dir/4_place.def

# timing at SS
report_worst_slack -max -digits 1 > $reports_dir/place_wns.txt
report_tns -max -digits 1 >> $reports_dir/place_wns.txt
report_worst_slack -min -digits 1 >> $reports_dir/place_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_drv.txt

# utilization: cells, taps and macros over the core
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $reports_dir/place_area.txt w]
puts $report [format "core           %10.1f um2" $core_area]
puts $report [format "cells          %10d" $cells]
puts $report [format "cell area      %10.1f um2" $cell_area]
puts $report [format "macro area     %10.1f um2" $macro_area]
puts $report [format "utilization    %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

set level_reports $::env(FLOW_DIR)/$level/reports.tcl
if {[file exists $level_reports]} {
  source $level_reports
}

foreach file {place_wns.txt place_area.txt} {
  puts [read [open $reports_dir/$file]]
}
