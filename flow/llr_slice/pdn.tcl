source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap grid
# The macros' M4 stripes run east-west, so every M5 strap over a macro crosses stripes of
# its own net. The strap pitch keeps seven 0.768 um steps of the first floorplan.
set macros [find_insts_by_master fakeram_256x128]
set stripe_pitch 0.768
set strap_width 0.12
set strap_pitch [expr {7 * $stripe_pitch}]
set strap_offset 0.504
set phase [expr {$strap_offset + $strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$stripe_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {MY} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M4 to M5 vias per macro and net
set counts [dict create]
foreach inst $macros {
  foreach net {VDD VSS} {
    dict set counts [$inst getName] $net 0
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $macros {
        set outline [$inst getBBox]
        if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
          dict with counts [$inst getName] {
            incr $net
          }
        }
      }
    }
  }
}

set report [open $reports_dir/macro_vias.txt w]
puts $report [format "%-40s %-6s %6s %6s" macro orient VDD VSS]
set missing 0
foreach inst $macros {
  set vdd [dict get $counts [$inst getName] VDD]
  set vss [dict get $counts [$inst getName] VSS]
  puts $report [format "%-40s %-6s %6d %6d" [$inst getName] [$inst getOrient] $vdd $vss]
  if {$vdd == 0 || $vss == 0} {
    incr missing
  }
}
puts $report [format "strap pitch %.3f um, VDD strap centre phase %.3f um" $strap_pitch $phase]
close $report
puts [read [open $reports_dir/macro_vias.txt]]
if {$missing > 0} {
  error "$missing macros have a supply net without M4 to M5 vias"
}

save_stage 3_pdn
