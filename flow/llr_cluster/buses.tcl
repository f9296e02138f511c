source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
source $::env(FLOW_DIR)/llr_cluster/top_logic.tcl

# bus repeaters
# Every net between a slice pin and the top's stations, landing entries and landing
# control is built as one chain of BUFx12f along the spine column: one beside the slice
# pin, one beside a top register that drives the chain, and the rest evenly spaced at
# most 140 um apart, the cell and spacing of the fastest measured repeated wire (150 um,
# less what legalisation moves). Each slice pin then meets one repeater through a short
# wire, within the load and drive that the slice's constraints give it. Left to
# repair_design, the egress buses got BUFx4f every 40 to 60 um and a repeated branch to
# each of the six entries of a landing bit, 9,747 repeaters and chains of up to 796 um.
# The chains are laid out on the global placement, towards the centre of the far cells.
set repeater BUFx12f_ASAP7_75t_L
set spacing 140.0
set bus_pattern {^(eg_|txl_|cfg_rsp_|rx_|cfg_req_)}

set spine [dict get [top_bands] spine_0]
lassign $spine spine_x0 - spine_x1 -
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]

proc iterm_um {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# a point at distance d along A, (lane, A.y), (lane, B.y), B, from the slice pin's end
proc point_at {d ax ay lane bx by} {
  set legs [list [list $ax $ay $lane $ay] [list $lane $ay $lane $by] [list $lane $by $bx $by]]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$d <= $length || $leg eq [lindex $legs end]} {
      set fraction [expr {$length > 0 ? min(1.0, $d / $length) : 0.0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set d [expr {$d - $length}]
  }
}

# The egress buses of the lower three rows leave the spine column in the channel above
# their slice and run to their landing fence's x there, then north over the slices
# above on the top's own layers (M6 and M7; the slice routes up to M5), with a repeater
# in each channel and band they cross. On the trial of this stage with every chain
# turning at the top of the spine column, the 560 egress chains of the west ports all
# turned west in the north band beside the centre fence, and global routing overflowed
# 424 edges there (418 horizontal, x = 200 to 250 um, y = 470 to 540 um), where the
# detailed router left all of its 86 violations. Only the top row's chains still turn in
# the band. The length from pin to fence is the same on either path.
set slice_boxes {}
foreach inst [find_insts_by_master llr_slice] {
  set box [$inst getBBox]
  lappend slice_boxes [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $dbu
  }]
}
set channels {}
dict for {name box} [top_bands] {
  if {[string match channel_* $name]} {
    lappend channels $box
  }
}
# the channel just above a slice's row, or an empty list for the top row
proc channel_above {slice} {
  global channels
  set top [ord::dbu_to_microns [[$slice getBBox] yMax]]
  foreach box $channels {
    if {abs([lindex $box 1] - $top) < 0.01} {
      return $box
    }
  }
  return {}
}
# a repeater may stand 1 um or more outside every slice
proc repeater_allowed {x y} {
  global slice_boxes
  foreach box $slice_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} {
      return 0
    }
  }
  return 1
}
# repeaters along a path of corners, from its first corner: each the farthest allowed
# point on the path within $spacing of the previous one, until the end is within reach
proc path_repeaters {corners spacing} {
  set samples {}
  set distance 0.0
  lassign [lindex $corners 0] x y
  lappend samples [list 0.0 $x $y]
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
    set steps [expr {max(1, int(ceil($length / 0.5)))}]
    for {set k 1} {$k <= $steps} {incr k} {
      set f [expr {double($k) / $steps}]
      lappend samples [list [expr {$distance + $f * $length}] [expr {$x + $f * ($x1 - $x)}] [expr {$y + $f * ($y1 - $y)}]]
    }
    set distance [expr {$distance + $length}]
    set x $x1
    set y $y1
  }
  set allowed {}
  foreach sample $samples {
    lassign $sample d sx sy
    lappend allowed [repeater_allowed $sx $sy]
  }
  set points {}
  set last 0.0
  set index 0
  while {$distance - $last > $spacing} {
    set best -1
    for {set k $index} {$k < [llength $samples] && [lindex $samples $k 0] <= $last + $spacing} {incr k} {
      if {[lindex $samples $k 0] > $last && [lindex $allowed $k]} {
        set best $k
      }
    }
    if {$best < 0} {
      error "no place for a repeater within $spacing um after [format %.1f $last] um on the path $corners"
    }
    lappend points [lrange [lindex $samples $best] 1 2]
    set last [lindex $samples $best 0]
    set index $best
  }
  return $points
}

# Each side of the spine column gives its slices' wires their own lanes, 0.54 um apart,
# so that the repeaters of one bus stand side by side instead of on one line.
set lane_pitch 0.54
set lanes_west [expr {int(($spine_middle - $spine_x0 - 2) / $lane_pitch)}]
set lanes_east [expr {int(($spine_x1 - $spine_middle - 2) / $lane_pitch)}]
set next_lane [dict create west 0 east 0]

set report [open $reports_dir/buses.txt w]
set done [dict create]
set chains 0
set repeaters 0
set longest 0.0
foreach slice [lsort -command compare_inst_names [find_insts_by_master llr_slice]] {
  set side [expr {[$slice getOrient] eq "R0" ? "west" : "east"}]
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp $bus_pattern [[$pin getMTerm] getName]]} {
      continue
    }
    if {[dict exists $done [$net getName]] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set done [$net getName] 1

    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      error "bus net [$net getName] has no driver or no load"
    }

    set slice_drives [[[$driver getInst] getMaster] isBlock]
    set slice_pin [expr {$slice_drives ? $driver : [lsearch -inline -exact $loads $pin]}]
    lassign [iterm_um $slice_pin] px py
    set beside [expr {$side eq "west" ? $px + 1.5 : $px - 1.5}]
    set far {}
    foreach iterm [expr {$slice_drives ? $loads : [list $driver]}] {
      lappend far [iterm_um $iterm]
    }
    set fx 0.0
    set fy 0.0
    foreach point $far {
      lassign $point x y
      set fx [expr {$fx + $x / [llength $far]}]
      set fy [expr {$fy + $y / [llength $far]}]
    }
    set lane_count [dict get [list west $lanes_west east $lanes_east] $side]
    set lane_index [expr {[dict get $next_lane $side] % $lane_count}]
    dict incr next_lane $side
    if {$side eq "west"} {
      set lane [expr {$spine_x0 + 1 + $lane_index * $lane_pitch}]
    } else {
      set lane [expr {$spine_x1 - 1 - $lane_index * $lane_pitch}]
    }
    set length [expr {abs($beside - $lane) + abs($py - $fy) + abs($lane - $fx)}]
    set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
    set longest [expr {max($longest, $length)}]
    if {$length < $spacing / 2} {
      continue
    }

    # repeater positions from the driver's end
    set points {}
    set channel [channel_above $slice]
    set via_channel [expr {$slice_drives && [string match eg_* [[$pin getMTerm] getName]] && [llength $channel] > 0}]
    if {$via_channel} {
      # lanes of the channel leg, 0.54 um apart about its middle line
      lassign $channel - cy0 - cy1
      set lines [expr {int(($cy1 - $cy0 - 2) / $lane_pitch)}]
      set cy [expr {$cy0 + 1 + ($lane_index % $lines) * $lane_pitch}]
      set corners [list [list $beside $py] [list $lane $py] [list $lane $cy] [list $fx $cy] [list $fx $fy]]
      set points [concat [list [list $beside $py]] [path_repeaters $corners $spacing]]
      set length [expr {abs($beside - $lane) + abs($py - $cy) + abs($lane - $fx) + abs($cy - $fy)}]
      set longest [expr {max($longest, $length)}]
    } elseif {$slice_drives} {
      lappend points [list $beside $py]
      for {set k 1} {$k <= $count} {incr k} {
        lappend points [point_at [expr {$k * $length / ($count + 1)}] $beside $py $lane $fx $fy]
      }
    } else {
      # a register of the top drives its chain through a repeater beside it as well
      lappend points [list $fx $fy]
      for {set k $count} {$k >= 1} {incr k -1} {
        lappend points [point_at [expr {$k * $length / ($count + 1)}] $beside $py $lane $fx $fy]
      }
      lappend points [list $beside $py]
    }

    # STA's own objects for the net and its loads
    set top_cell [expr {[[[$driver getInst] getMaster] isBlock] ? [lindex $loads 0] : $driver}]
    set sta_net [get_nets -of_objects [sta::find_pin "[[$top_cell getInst] getName]/[[$top_cell getMTerm] getName]"]]
    set sta_loads {}
    foreach sta_pin [get_pins -of_objects $sta_net] {
      set db_pin [sta::sta_to_db_pin $sta_pin]
      if {$db_pin ne "NULL" && [lsearch -exact $loads $db_pin] >= 0} {
        lappend sta_loads $sta_pin
      }
    }
    if {[llength $sta_loads] != [llength $loads]} {
      error "bus net [$net getName]: [llength $loads] loads, [llength $sta_loads] found in the timer"
    }

    foreach point $points {
      lassign $point x y
      insert_buffer -buffer_cell $repeater -net $sta_net -load_pins $sta_loads \
        -location [list $x $y] -buffer_name bus_repeater -net_name bus_wire
      set sta_net [get_nets -of_objects [lindex $sta_loads 0]]
      incr repeaters
    }
    if {[[lindex $loads 0] getNet] eq $net} {
      error "the repeaters left the loads of [$net getName] on their net"
    }
    incr chains
    puts $report [format "%-40s %-5s %3d loads %7.1f um %2d repeaters%s" [$net getName] $side \
      [llength $loads] $length [llength $points] [expr {$via_channel ? " via channel" : ""}]]
  }
}
puts $report [format "chains %d, repeaters %d, longest %.1f um" $chains $repeaters $longest]
close $report
puts [format "bus chains %d, repeaters %d, longest %.1f um" $chains $repeaters $longest]

global_connect
save_stage 4_buses
