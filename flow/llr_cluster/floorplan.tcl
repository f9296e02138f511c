source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

# slices by port
set slices [dict create]
foreach inst [find_insts_by_master llr_slice] {
  if {![regexp {u_slice\[?(\d+)} [$inst getName] -> port]} {
    error "cannot tell the port of slice [$inst getName]"
  }
  dict set slices $port $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "expected slices for ports 0 to 7, found [dict keys $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# outline
# Widths are multiples of 0.432 um (sites and M5 tracks), heights of 2.16 um (rows and
# M4 tracks), so every slice sits on the same grid as its own rows and pins.
set spine_width [snap 44 0.432]
set south_band [snap 10 2.16]
# The north band holds about 5,000 um2 of cells after the scan swap, more than the
# 20 um of the first plan takes at a density a placer can meet. Its height is set by
# the wires, not the cells. The crossbar's heads and uplink buses, about 2,200 nets,
# run along it, and at 28.08 um global routing overflowed there on M2, M4 and M6 by
# some 32,000 gcell edges even with the landing muxes beside their entries. At 38.88 um
# the crossbar's edges still lacked about 130 horizontal tracks, and the overflow spilled
# onto M6 over the top slices beside the spine. At 47.52 um global routing still left
# 1,715 overflowed edges where the spine column's buses turn east and west, and two-pass
# probes on the global placement gave 1,626 at 47.52 um and 403 at 56.16 um.
set north_band [snap 56.16 2.16]
set channel [snap 8 2.16]
set width [expr {2 * $slice_width + $spine_width}]
set height [expr {$south_band + 4 * $slice_height + 3 * $channel + $north_band}]
set core_margin 0.54

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices
# West rows 0 to 3 hold ports 3 to 0 in R0, east rows ports 4 to 7 mirrored (MY), so
# both columns face the spine with the same pin order.
set east_x [expr {$slice_width + $spine_width}]
foreach row {0 1 2 3} {
  set y [expr {$south_band + $row * ($slice_height + $channel)}]
  set west [dict get $slices [expr {3 - $row}]]
  set east [dict get $slices [expr {4 + $row}]]
  place_macro -macro_name [$west getName] -location [list 0 $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation MY
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# south pins: pcs and txl of ports 0 to 7, west to east
proc port_bits {name width port} {
  set block [ord::get_db_block]
  set bits {}
  for {set i [expr {$width * $port}]} {$i < $width * ($port + 1)} {incr i} {
    if {[$block findBTerm "$name\[$i\]"] eq "NULL"} {
      error "port $name\[$i\] not found"
    }
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_group {pins layer edge centre pitch} {
  global width height
  set start [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  foreach pin $pins {
    set position [snap $start 0.048]
    if {$edge eq "south"} {
      set location [list [expr {$position + 0.012}] 0]
      set size {0.024 0.192}
    } elseif {$edge eq "north"} {
      set location [list [expr {$position + 0.012}] $height]
      set size {0.024 0.192}
    } else {
      set location [list 0 [expr {$position + 0.012}]]
      set size {0.192 0.024}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set start [expr {$start + $pitch}]
  }
}

suppress_message PPL 70
set placed {}
set group_width [expr {$width / 8}]
for {set port 0} {$port < 8} {incr port} {
  set pins {}
  foreach {name bits} {pcs_valid 1 pcs_first 1 pcs_data 128 txl_ack_valid 1 txl_ack_seq 10
                       txl_nak_valid 1 txl_nak_seq 10 txl_sync_req 1} {
    lappend pins {*}[port_bits $name $bits $port]
  }
  place_group $pins M5 south [expr {($port + 0.5) * $group_width}] 0.336
  lappend placed {*}$pins
}

# north pins: uplinks 0 to 7, west to east, with up_reset between 3 and 4
for {set uplink 0} {$uplink < 8} {incr uplink} {
  set pins {}
  foreach {name bits} {up_valid 1 up_first 1 up_last 1 up_port 4 up_data 128 up_credit 1} {
    lappend pins {*}[port_bits $name $bits $uplink]
  }
  place_group $pins M5 north [expr {($uplink + 0.5) * $group_width}] 0.336
  lappend placed {*}$pins
}
place_group up_reset M5 north [expr {$width / 2}] 0.336
lappend placed up_reset

# west pins: clk and rst_n in the middle channel, scan pins in the band and channels below
# The west column covers the rest of the edge up to M5, so pins sit only in the gaps.
set middle [expr {$south_band + 2 * $slice_height + 1.5 * $channel}]
place_group {clk rst_n} M4 west $middle 0.384
lappend placed clk rst_n

# Each row's two slices bring their chains to the gap beside that row, so that no chain
# runs the height of the block to its port; the top's chains end in the north band.
# With the ports in index order from the south, the north-west slice's chains ran up to
# 650 um (global routing run 3).
set gap_pins {}
for {set row 0} {$row < 4} {incr row} {
  set pins {}
  if {$row == 0} {
    lappend pins scan_en
  }
  foreach slice [list [expr {3 - $row}] [expr {4 + $row}]] {
    lappend pins {*}[port_bits scan_in 4 $slice] {*}[port_bits scan_out 4 $slice]
  }
  if {$row == 3} {
    lappend pins {*}[port_bits scan_in 8 4] {*}[port_bits scan_out 8 4]
  }
  lappend gap_pins $pins
}
set gaps [list \
  [list [expr {$core_margin + 1}] [expr {$south_band - 1}]] \
  [list [expr {$south_band + $slice_height + 1}] [expr {$south_band + $slice_height + $channel - 1}]] \
  [list [expr {$south_band + 3 * $slice_height + 2 * $channel + 1}] [expr {$south_band + 3 * ($slice_height + $channel) - 1}]] \
  [list [expr {$height - $north_band + 1}] [expr {$height - $core_margin - 1}]]]
set pitch 0.192
set scan_pins {}
foreach gap $gaps pins $gap_pins {
  lassign $gap low high
  if {[llength $pins] > int(($high - $low) / $pitch) + 1} {
    error "[llength $pins] scan pins do not fit the west edge between $low and $high um"
  }
  place_group $pins M4 west [expr {$low + $pitch * ([llength $pins] - 1) / 2.0}] $pitch
  lappend scan_pins {*}$pins
}
if {[llength [lsort -unique $scan_pins]] != 81} {
  error "[llength [lsort -unique $scan_pins]] scan pins placed, 81 expected"
}
lappend placed {*}$scan_pins

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# fences for the top logic
# Synthesis names only the top's registers and clock gates, so the other cells are
# assigned by their connections. The fences hold the cells in global placement.
source $::env(FLOW_DIR)/llr_cluster/top_logic.tcl
set top_cells [assign_top_cells]

# centre fence width from its cells
# At 40% of the fence the crossbar placed at 50 to 80% with padding, and the router left
# most of its violations there on M2 to M4, so the fence is sized at 30%.
set centre_density 0.30
set centre_area 0
foreach inst [dict get $top_cells centre] {
  set master [$inst getMaster]
  set centre_area [expr {$centre_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign [lindex [dict get [top_areas 0] centre] 0] - centre_y0 - centre_y1
set centre_width [snap [expr {$centre_area / $centre_density / ($centre_y1 - $centre_y0)}] 0.864]
if {$centre_width >= $width} {
  error "centre fence of $centre_width um is wider than the north band"
}
odb::dbDoubleProperty_create $block centre_width $centre_width
puts [format "centre fence %.3f um wide for %.1f um2 of cells" $centre_width $centre_area]

set fence_limit 0.5
set fenced 0
dict for {name boxes} [top_areas] {
  if {![dict exists $top_cells $name]} {
    error "fence $name: no instances"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0
  foreach inst [dict get $top_cells $name] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$cell_area / $area}]
  puts [format "fence %-12s %6d instances, %7.1f um2 of cells in %8.1f um2, %4.1f%%" $name \
    [llength [dict get $top_cells $name]] [expr {$cell_area * 1e-6}] [expr {$area * 1e-6}] \
    [expr {100 * $utilization}]]
  if {$utilization > $fence_limit} {
    error "fence $name is over [expr {100 * $fence_limit}]% full"
  }
  incr fenced [llength [dict get $top_cells $name]]
}
set movable 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr movable
  }
}
puts "fenced $fenced of $movable top cells"

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

report_design_area
save_stage 2_floorplan
