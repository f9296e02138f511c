# areas of the top logic, from the placed slices, as boxes {x0 y0 x1 y1} in um
proc top_areas {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]

  set bottoms {}
  set tops {}
  set west_edges {}
  set east_edges {}
  foreach inst [find_insts_by_master llr_slice] {
    set box [$inst getBBox]
    lappend bottoms [ord::dbu_to_microns [$box yMin]]
    lappend tops [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
      lappend west_edges [ord::dbu_to_microns [$box xMax]]
    } else {
      lappend east_edges [ord::dbu_to_microns [$box xMin]]
    }
  }
  set bottoms [lsort -real -unique $bottoms]
  set tops [lsort -real -unique $tops]
  set spine_x0 [tcl::mathfunc::max {*}$west_edges]
  set spine_x1 [tcl::mathfunc::min {*}$east_edges]
  set south_top [lindex $bottoms 0]
  set north_bottom [lindex $tops end]

  set areas [dict create]
  set eighth [expr {($core_x1 - $core_x0) / 8}]
  for {set port 0} {$port < 8} {incr port} {
    set x0 [expr {$core_x0 + $port * $eighth}]
    dict set areas stations_$port [list [list $x0 $core_y0 [expr {$x0 + $eighth}] $south_top]]
  }
  dict set areas north [list [list $core_x0 $north_bottom $core_x1 $core_y1]]

  # The configuration unit reads every landing head, so it sits in the spine column
  # just below the north band. Its stations and the reset pipeline sit between rows 1
  # and 2, closer to the slices' cfg pins.
  dict set areas config [list [list $spine_x0 [lindex $bottoms end] $spine_x1 $north_bottom]]
  dict set areas control [list [list $spine_x0 [lindex $bottoms 1] $spine_x1 [lindex $tops 2]]]
  return $areas
}

# area of a named top cell, or "" for cells that synthesis left anonymous
proc top_area_of {name} {
  if {[regexp {^u_(?:rx|txl)_station(\d+)[./]} $name -> port]} {
    return stations_$port
  }
  if {[regexp {^u_spine[./]} $name]} {
    return north
  }
  if {[regexp {^u_cfg[./]} $name]} {
    return config
  }
  if {[regexp {^(?:u_cfg_station\d+|u_reset)[./]} $name]} {
    return control
  }
  return ""
}

# Top cells by area. Synthesis flattens the top and names only its registers and
# clock gates, so each anonymous cell takes the area most of its loads are in, and a
# cell whose loads are all unassigned (such as one that drives only slice pins) takes
# the area most of its drivers are in. Nets wider than max_fanout (clock, reset,
# scan enable) are not followed.
proc assign_top_cells {{max_fanout 200}} {
  set block [ord::get_db_block]
  set area_of [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable]} {
      continue
    }
    set name [$inst getName]
    set area [top_area_of $name]
    if {$area ne ""} {
      dict set area_of $name $area
    } else {
      lappend open $inst
    }
  }

  set loads [dict create]
  set drivers [dict create]
  foreach inst $open {
    set name [$inst getName]
    set sink_names {}
    set driver_names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend sink_names [[$other getInst] getName]
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend driver_names [[$other getInst] getName]
        }
      }
    }
    dict set loads $name $sink_names
    dict set drivers $name $driver_names
  }

  set unassigned [lmap inst $open {$inst getName}]
  foreach neighbours [list $loads $drivers $loads $drivers] {
    set changed 1
    while {$changed} {
      set changed 0
      set remaining {}
      foreach name $unassigned {
        set votes [dict create]
        foreach other [dict get $neighbours $name] {
          if {[dict exists $area_of $other]} {
            dict incr votes [dict get $area_of $other]
          }
        }
        if {[dict size $votes] == 0} {
          lappend remaining $name
          continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set area_of $name $best
        set changed 1
      }
      set unassigned $remaining
    }
  }

  set cells [dict create]
  dict for {name area} $area_of {
    dict lappend cells $area [$block findInst $name]
  }
  return $cells
}
