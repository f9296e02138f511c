source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

# outline
# The 2:1 outline is snapped to 2.16 um, the common multiple of the row height
# (0.27 um) and the M4 pitch (0.048 um), so the slice stacks on rows and tracks at the top.
set slice_width 224
set slice_height 112
set width [snap $slice_width 2.16]
set height [snap $slice_height 2.16]

# The core stops two rows short of the north and south edges, so that the outer
# rails keep their vias.
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# wait buffer macros
# The macros stand upright in a row along the west edge, mirrored so that their pins
# face east, with a routing channel east of each. Turned on their side, the macros'
# first read-data pin has no access point in the router (DRT-0073), so they are not
# rotated.
set macros [find_insts_by_master fakeram_256x128]
if {[llength $macros] != 4} {
  error "expected 4 fakeram_256x128 instances, found [llength $macros]"
}
set macro_halo 2.0
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]

# Each channel carries about 270 wires of one macro to the bands north and south of
# the row, on M3 and M5.
set channel_width 12.96
set macro_pitch [snap [expr {$macro_width + $channel_width}] 0.432]

# The macros' M4 pins lie on the track grid only when the macro origin is a multiple of
# the M4 pitch. At 14.04 um every pin sat half a track off and the detailed router could
# not reach one pin in each worker along the pin edge (DRT-0255). The 2.16 um grid keeps
# the origin on rows too.
set macro_y [snap [expr {$core_margin + ($height - 2 * $core_margin - $macro_height) / 2}] 2.16]
set x 0
foreach inst $macros {
  $inst setOrient MY
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $macro_y]
  $inst setPlacementStatus FIRM
  check_macro_pin_side $inst east
  set x [expr {$x + $macro_pitch}]
}
set macro_row_end [expr {$x - $macro_pitch + $macro_width}]
puts [format "macros at %.3f um pitch, row ends at %.3f um, bottom at %.3f um" $macro_pitch $macro_row_end $macro_y]

# Beside the macros the rows stop 2 um east of the macro row, so the channels carry wires
# only, without rails, taps or end caps. The bands above and below the row keep their
# rows, whose rails join the M5 straps over the macros and channels to the rest of the
# grid, and a soft blockage leaves them to the wires while legalisation can still put a
# clock buffer beside a macro's clock pin.
set logic_west [ord::microns_to_dbu [expr {$macro_row_end + $macro_halo}]]
set channel_south [ord::microns_to_dbu [expr {$macro_y - $macro_halo}]]
set channel_north [ord::microns_to_dbu [expr {$macro_y + $macro_height + $macro_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $logic_west || [$box yMax] <= $channel_south || [$box yMin] >= $channel_north} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set first [expr {int(ceil(double($logic_west - [$box xMin]) / $site_width))}]
  set count [expr {[$row getSiteCount] - $first}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $first * $site_width}] $y $orient HORIZONTAL \
      $count $site_width
  }
}
foreach {south north} [list 0 $channel_south $channel_north [ord::microns_to_dbu $height]] {
  set blockage [odb::dbBlockage_create $block 0 $south $logic_west $north]
  $blockage setSoft
}

# pins on the east edge, south to north
set pin_order {
  txl_ack_valid txl_ack_seq txl_nak_valid txl_nak_seq txl_sync_req
  rx_valid rx_first rx_data
  cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata cfg_rsp_valid cfg_rsp_rdata
  clk rst_n
  scan_en scan_in scan_out
  eg_credit
  eg_valid eg_first eg_last eg_cfg eg_uplinks eg_data
}
set pins [expand_port_order $pin_order]
suppress_message PPL 70
set track 0.048
set pitch [expr {floor(($height - 4.0) / [llength $pins] / $track) * $track}]
set y [expr {[snap [expr {($height - $pitch * ([llength $pins] - 1)) / 2}] $track] + 0.012}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list $width $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary -placed_status
  set y [expr {$y + $pitch}]
}
puts [format "%d pins on the east edge at %.3f um" [llength $pins] $pitch]

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_floorplan
