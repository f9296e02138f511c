source $::env(FLOW_DIR)/llr_cluster/top_logic.tcl

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc inside {x y boxes {margin 0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# cell centres and areas, in um
set centres [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set centres [$inst getName] [list \
    [expr {0.5 * [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]]}] \
    [expr {0.5 * [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]]}] \
    [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
}

# utilization by band
set report [open $reports_dir/place_bands.txt w]
puts $report [format "%-10s %9s %7s %10s %6s" band area cells "cell area" util]
dict for {band box} [top_bands] {
  set cells 0
  set cell_area 0
  dict for {name centre} $centres {
    lassign $centre x y area
    if {[inside $x $y [list $box]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $report [format "%-10s %9.1f %7d %10.1f %5.1f%%" $band [box_area $box] $cells $cell_area \
    [expr {100 * $cell_area / [box_area $box]}]]
}
close $report

# named top cells outside their fence
# The fences are lifted before repair, so legalisation may move a cell a little past
# the edge; a cell further out than 2 um is an error.
set margin 2
set areas [top_areas]
set named [dict create]
set misses [dict create]
dict for {name centre} $centres {
  set area [top_area_of $name]
  if {$area eq ""} {
    continue
  }
  dict incr named $area
  lassign $centre x y
  if {![inside $x $y [dict get $areas $area] $margin]} {
    dict lappend misses $area [format "%s (%.1f, %.1f)" $name $x $y]
  }
}
set report [open $reports_dir/place_fences.txt w]
puts $report [format "%-12s %7s %7s" area named outside]
set outside 0
foreach area [dict keys $areas] {
  if {![dict exists $named $area]} {
    puts $report [format "%-12s %7d %7s" $area 0 "no named cells"]
    incr outside
    continue
  }
  set area_misses {}
  if {[dict exists $misses $area]} {
    set area_misses [dict get $misses $area]
  }
  puts $report [format "%-12s %7d %7d" $area [dict get $named $area] [llength $area_misses]]
  foreach miss [lrange $area_misses 0 9] {
    puts $report "  $miss"
  }
  incr outside [llength $area_misses]
}
close $report
puts [read [open $reports_dir/place_bands.txt]]
puts [read [open $reports_dir/place_fences.txt]]

# worst setup slack by endpoint unit
set units {
  landing   {u_spine.g_port*}
  allocator {u_spine.g_uplink*}
  crossbar  {u_spine.u_crossbar.cross_*}
  uplink    {u_spine.u_crossbar.up_*}
  crossbar_other {u_spine.u_crossbar*}
  config    {u_cfg.*}
  cfg_station {u_cfg_station*}
  rx_station  {u_rx_station*}
  txl_station {u_txl_station*}
  reset     {u_reset*}
  slices    {u_slice*}
}
set endpoints [dict create]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]] {
  set name [get_full_name $pin]
  foreach {unit pattern} $units {
    if {[string match $pattern $name]} {
      dict lappend endpoints $unit $pin
      break
    }
  }
}
set report $reports_dir/place_units.txt
close [open $report w]
foreach {unit pattern} $units {
  if {![dict exists $endpoints $unit]} {
    continue
  }
  set file [open $report a]
  puts $file "\n$unit ($pattern): [llength [dict get $endpoints $unit]] endpoints"
  close $file
  report_checks -path_delay max -scenes ss -to [dict get $endpoints $unit] -digits 1 \
    -format end -group_path_count 3 -endpoint_path_count 1 >> $report
}
set file [open $report a]
puts $file "\noutputs: [llength [all_outputs]]"
close $file
report_checks -path_delay max -scenes ss -to [all_outputs] -digits 1 -format end \
  -group_path_count 3 -endpoint_path_count 1 >> $report
puts [read [open $report]]

if {$outside > 0} {
  error "$outside named top cells lie outside their fences, see $reports_dir/place_fences.txt"
}
