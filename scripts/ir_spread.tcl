# Static IR drop of the cluster's top grid on one rail, with each slice drawing its current
# along the length of its M5 straps. The sign-off analysis joins a slice's supply pin to
# the middle of each of its pin shapes, so a LEF whose straps are cut into pieces (see
# scripts/split_supply_pins.py) spreads the current over the via stacks above them.
# usage: openroad -exit scripts/ir_spread.tcl
#   env DEF, SLICE_LEF, NET, SLICE_MW (power of one slice), LIMIT_PCT, OUT (report stem)
set platform $::env(FLOW_HOME)/platforms/asap7
set net_name $::env(NET)
set volts 0.7
set limit $::env(LIMIT_PCT)
set slice_watts [expr {$::env(SLICE_MW) * 1e-3}]
set out $::env(OUT)

proc stop {message} {
  global out
  set handle [open $out.txt w]
  puts $handle "ir_spread: FAIL: $message"
  close $handle
  puts "ir_spread: FAIL: $message"
  exit 1
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(SLICE_LEF)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                 OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]

# the platform's layer and via resistance, with M8 and M9 as in the flow
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# slices
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "llr_slice" ? $inst : [continue]}}]
if {[llength $slices] != 8} {
  stop "[llength $slices] slices found, 8 expected"
}
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}

# feed points: each bump is its 16 um pad, 50 um apart per rail, VSS offset by half a pitch
set net [$block findNet $net_name]
set offset [expr {$net_name eq "VDD" ? 25.0 : 50.0}]
set pitch 50.0
set pad 16.0
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $straps] == 0} {
  stop "no M9 straps on $net_name"
}

# The existing pins become plain wires, so that only the pads feed the net.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net bump_pads]
}
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set m9 [$tech findLayer M9]
set pads 0
for {set bx $offset} {$bx < [ord::dbu_to_microns [$die xMax]] - $pad / 2} {set bx [expr {$bx + $pitch}]} {
  for {set by $offset} {$by < [ord::dbu_to_microns [$die yMax]] - $pad / 2} {set by [expr {$by + $pitch}]} {
    set x0 [ord::microns_to_dbu [expr {$bx - $pad / 2}]]
    set x1 [ord::microns_to_dbu [expr {$bx + $pad / 2}]]
    set y0 [ord::microns_to_dbu [expr {$by - $pad / 2}]]
    set y1 [ord::microns_to_dbu [expr {$by + $pad / 2}]]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set ix0 [expr {max($x0, $sx0)}]
      set ix1 [expr {min($x1, $sx1)}]
      set iy0 [expr {max($y0, $sy0)}]
      set iy1 [expr {min($y1, $sy1)}]
      if {$ix0 < $ix1 && $iy0 < $iy1} {
        odb::dbBox_create $pin $m9 $ix0 $iy0 $ix1 $iy1
        incr pads
      }
    }
  }
}
if {$pads == 0} {
  stop "no pad meets an M9 strap of $net_name"
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out.voltage.csv

# worst drop, at a slice and elsewhere
if {![file exists $out.voltage.csv]} {
  stop "no voltage file"
}
set handle [open $out.voltage.csv]
gets $handle
set worst(slice) 0.0
set worst(cell) 0.0
set where(slice) {}
set where(cell) {}
set rows 0
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    stop "unparsed line in $out.voltage.csv: $line"
  }
  lassign $fields inst term layer x y voltage
  if {![string is double -strict $voltage]} {
    stop "unparsed voltage in $out.voltage.csv: $line"
  }
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  set kind [expr {[string match u_slice* $inst] ? "slice" : "cell"}]
  if {$drop > $worst($kind)} {
    set worst($kind) $drop
    set where($kind) "$inst ($x, $y)"
  }
  incr rows
}
close $handle
if {$rows == 0 || $where(slice) eq ""} {
  stop "no slice node in $out.voltage.csv"
}

set handle [open $out.txt w]
set verdict PASS
foreach kind {slice cell} {
  set pct [expr {100.0 * $worst($kind) / $volts}]
  if {$pct > $limit} {
    set verdict FAIL
  }
  puts $handle [format "%s %-5s worst %6.2f mV %5.2f%% at %s" $net_name $kind [expr {$worst($kind) * 1e3}] $pct $where($kind)]
}
puts $handle [format "%s limit %.2f%%, %d pads, %d nodes: %s" $net_name $limit $pads $rows $verdict]
close $handle
puts [read [open $out.txt]]
if {$verdict ne "PASS"} {
  exit 1
}
