source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M8 and M9 carry power only. M5 straps feed the top's own rows in the bands, channels
# and spine; the slices' M5 straps are reached by stacked vias from M8.
set stripe_pitch 0.768
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$stripe_pitch / 2 - 0.12}] \
  -pitch [expr {7 * $stripe_pitch}] -offset 0.564 -starts_with POWER
# Each M8 strap takes a stacked via down to every M5 strap it crosses, and the via blocks
# M6 across the strap's width. At 1.6 um the straps closed 30% of the M6 tracks, which the
# buses need in the north band; at 0.8 um a probe on the same tree had 32% less overflow.
# The stacked via leaves an M6 pad as tall as the strap less 44 nm, and M6 may be at most
# 640 nm tall (M6.W.2, 9,204 pads of 756 nm at 0.8 um), so the straps are 0.6 um wide.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 4.8 -pitch 10.8 -offset 2.0 -starts_with POWER
# M9 carries nothing else, so its straps are as wide as the deck allows (2 um) and as close
# as its wide-metal spacing (1 um). At 1.6 um on a 10.8 um pitch the top rows of the north
# band dropped 2.46% on VSS (routing run 9), and M9 was the largest share of that.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stock vias between M6 and M7, and between M8 and M9, break the deck's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The rows stop 1.08 um from the slices, so the rails of their outer edges lie on that
# line. A halo of the same height took those rails' followpins and vias away, and the
# ground rails along the slices' top and bottom edges then reached the grid only through
# the spine (69.1% drop on VSS, corrected final database of global routing run 3). The
# halo above and below the slices is therefore half as high.
define_pdn_grid -name slices -macro -cells llr_slice -orient {R0 MY} -halo {1.08 0.54 1.08 0.54} \
  -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# stacked vias onto each slice
set report [open $reports_dir/slice_vias.txt w]
puts $report [format "%-10s %-6s %6s %6s" slice orient VDD VSS]
foreach inst [find_insts_by_master llr_slice] {
  set outline [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  puts $report [format "%-10s %-6s %6d %6d" [$inst getName] [$inst getOrient] {*}$counts]
}
close $report
puts [read [open $reports_dir/slice_vias.txt]]

save_stage 3_pdn
