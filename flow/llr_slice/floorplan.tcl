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
# Rotated, the macros' M4 supply stripes run north-south at 0.768 um per net.
# Every macro is shifted onto one stripe phase, so that each M5 strap of the
# 0.768 um grid lands on a stripe of its own net.
set stripe_pitch 0.768
set macros [find_insts_by_master fakeram_256x128]
if {[llength $macros] != 4} {
  error "expected 4 fakeram_256x128 instances, found [llength $macros]"
}

set macro_halo 2.0
set macro_width [expr {[ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]}]
set macro_height [expr {[ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]}]
set pair_pitch [expr {ceil($macro_width / $stripe_pitch) * $stripe_pitch}]

set south $core_margin
set north [expr {$height - $core_margin - $macro_height}]
set placements [list \
  [list 0 $south R270] \
  [list $pair_pitch $south R270] \
  [list 0 $north R90] \
  [list $pair_pitch $north R90]]

foreach inst $macros placement $placements {
  lassign $placement x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  lappend phases [stripe_phase $inst VDD $stripe_pitch]
}

# the common phase is the one that moves no macro more than the others need
set best_shift $stripe_pitch
foreach candidate $phases {
  set shifts [lmap phase $phases {expr {fmod($candidate - $phase + 2 * $stripe_pitch, $stripe_pitch)}}]
  set largest [tcl::mathfunc::max {*}$shifts]
  if {$largest < $best_shift} {
    set best_shift $largest
    set stripe_phase $candidate
    set macro_shifts $shifts
  }
}

foreach inst $macros placement $placements shift $macro_shifts {
  lassign $placement x y orient
  $inst setLocation [ord::microns_to_dbu [expr {$x + $shift}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  check_macro_pin_side $inst [expr {$orient eq "R90" ? "south" : "north"}]
}
puts [format "macro VDD stripe phase %.3f um on a %.3f um grid" $stripe_phase $stripe_pitch]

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
# Macros are flush with the outline, so no row beside them is short enough to lose its taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_floorplan
