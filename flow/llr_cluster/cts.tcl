source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

# uplink credit wires
# An up_credit pin has no minimum input delay and feeds a register on the top's tree, so
# hold at FF needs about 76 ps of data delay while setup at SS allows about 174 ps. A cell
# is about 2.4 times slower in the setup check than in the hold check, which leaves no
# window for delay cells, while the delay of a long wire changes far less between the
# corners. Each credit port buffer is moved along the pin row, away from the register's
# reset gate, until the wire from the pin through its buffers to that gate is 170 um long,
# a little less than the 190 um of uplink 7, which met both checks on global routes.
set credit_wire 170.0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match "up_credit*" [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]

  # wire length through the buffers up to the reset gate
  set length 0
  set from_x $pin_x
  set from_y $pin_y
  set cell $port_buffer
  while {1} {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {$length + abs($x - $from_x) + abs($y - $from_y)}]
    set from_x $x
    set from_y $y
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "[$bterm getName]: [llength $loads] loads on the way to its reset gate"
    }
    set cell [[lindex $loads 0] getInst]
  }
  set length [ord::dbu_to_microns $length]

  set shift 0.0
  if {$length < $credit_wire} {
    set width [[$port_buffer getBBox] getDX]
    set away [expr {$pin_x >= $from_x ? 1 : -1}]
    set x [expr {$pin_x + $away * [ord::microns_to_dbu [expr {($credit_wire - $length) / 2.0}]] - $width / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set shift [ord::dbu_to_microns [expr {$x + $width / 2 - $pin_x}]]
    $port_buffer setLocation $x [lindex [$port_buffer getLocation] 1]
  }
  puts [format "%s: %.1f um from the pin to its reset gate, port buffer moved %.1f um" \
    [$bterm getName] $length $shift]
}
detailed_placement -incremental
check_placement -verbose

set hold_margin 5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx16f_ASAP7_75t_L
set trunk_step [ord::microns_to_dbu 120]

# slice insertion delay
# Slice routing run 6 and cluster routing run 9 took it from the slice's tree stage, less a
# fixed share for the SDC's driving cell, and flat timing then found the slices' registers
# 50.4 ps after the top's mean at SS and 9.9 ps at FF. It is now the routed slice's own
# mean register arrival, measured where its views are written.
if {[info exists ::env(SLICE_INSERTION)]} {
  lassign $::env(SLICE_INSERTION) insertion(ss) insertion(ff)
  set insertion_source "SLICE_INSERTION"
} else {
  set insertion_source $::env(SLICE_INSERTION_REPORT)
  set file [open $insertion_source]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(ss|ff) registers .* mean\s+([0-9.]+)} $line -> corner value]} {
      set insertion($corner) $value
    }
  }
  close $file
}
foreach corner {ss ff} {
  if {![info exists insertion($corner)] || ![string is double -strict $insertion($corner)]} {
    error "no slice insertion delay at $corner from $insertion_source"
  }
}

# clock latency in the slice views
# A view written with an ideal clock puts the slice's registers at its clk pin, and its
# min_clock_tree_path is zero. The top would then time every slice port as if the pins
# did not lead, so such a view stops the stage. The slice insertion must lie between the
# view's shortest and longest clock path, or the two come from different slice runs.
proc view_clock_path {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$file: no $type on the slice's clock pin"
    }
    lappend found $value
  }
  return $found
}
foreach corner {ss ff} {
  set file $::env(SLICE_LIB_[string toupper $corner])
  lassign [view_clock_path $file] view_min($corner) view_max($corner)
  puts [format "slice view %s: clock path %.1f to %.1f ps, slice insertion %.1f ps" \
    $corner $view_min($corner) $view_max($corner) $insertion($corner)]
  if {$view_min($corner) <= 0.0} {
    error "$file was written with an ideal clock, so its arcs hold no clock latency; write the slice views from a database with its clock tree and propagated clocks"
  }
  if {$insertion($corner) < $view_min($corner) || $insertion($corner) > $view_max($corner)} {
    error "slice insertion $insertion($corner) ps from $insertion_source lies outside the view's clock path ($view_min($corner) to $view_max($corner) ps)"
  }
}

# slice clock pins off the tree
# The tree is built for the top's registers and clock gates alone. The slices are hung on
# the spine afterwards, and a delay chain holds back whichever side comes too early.
set slices [find_insts_by_master llr_slice]
foreach inst $slices {
  [$inst findITerm clk] disconnect
}

# clock-gate cloning
# A gate that drives a wide register bank sits high in the tree, over 150 ps ahead of its
# registers, and its enable loses that time. Each gate is split into copies, one for each
# group of 24 or fewer sinks within 30 um, placed at the group's centre. The copies take
# no tree of their own, so each is sized up to drive its group.
set gate_sink_limit 24
set gate_sink_span [ord::microns_to_dbu 30]
set gate_master ICGx3_ASAP7_75t_L

proc sink_groups {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    set location [$sink getAvgXY]
    lappend keyed [list [lindex $location $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [sink_groups [lrange $sorted $half end] $limit $span]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_master [[ord::get_db] findMaster $gate_master]
set gate_copies 0
set gates [find_insts_by_master ICG*]
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [sink_groups $sinks $gate_sink_limit $gate_sink_span]
  $gate setLocation {*}[centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gates: [llength $gates], copies added: $gate_copies"

# trunk from the clk pin along the middle channel to the spine
proc clock_buffer {name master x y input} {
  global block
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]
set segments [expr {int(ceil(double($spine_x - $port_x) / $trunk_step))}]
set net [clock_buffer clk_trunk_0 $trunk_buffer [expr {$port_x + [ord::microns_to_dbu 1]}] $port_y $port_net]
for {set segment 1} {$segment <= $segments} {incr segment} {
  set x [expr {$port_x + ($spine_x - $port_x) * $segment / $segments}]
  set net [clock_buffer clk_trunk_$segment $trunk_buffer $x $port_y $net]
}
set spine_net $net

# register taps
# The top's registers lie in three bands: the south band, the control area about the
# middle channel and the north band. Each band gets its own run of trunk buffers up or
# down the spine, and under it one tap for its registers and one for its clock gates, so
# that each tree spans one band only. The taps are balanced against each other afterwards.
set slice_bottom [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set slice_top [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set taps [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {$y >= $slice_top} {
    set band north
  } elseif {$y <= $slice_bottom} {
    set band south
  } else {
    set band control
  }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  dict lappend taps $band $kind $iterm
}

set tap_nets {}
set tap_inputs [dict create]
set band_heads {}
dict for {band entries} $taps {
  set ys {}
  foreach {kind iterm} $entries {
    lappend ys [lindex [$iterm getAvgXY] 2]
  }
  set band_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set band_segments [expr {max(1, int(ceil(abs(double($band_y - $port_y)) / $trunk_step)))}]
  set net $spine_net
  set band_nets {}
  for {set segment 1} {$segment <= $band_segments} {incr segment} {
    set y [expr {$port_y + ($band_y - $port_y) * $segment / $band_segments}]
    lappend band_nets $net
    set net [clock_buffer clk_${band}_$segment $trunk_buffer $spine_x $y $net]
    if {$segment == 1} {
      lappend band_heads [[lindex [$net getITerms] 0] getInst]
    }
  }
  foreach kind {registers gates} {
    # The gates' tap leaves the run one stage early, because a gate adds about that
    # stage's delay ahead of its registers.
    set band_net [expr {$kind eq "gates" && $band_segments > 1 ? [lindex $band_nets end] : $net}]
    set members {}
    foreach {entry iterm} $entries {
      if {$entry eq $kind} {
        lappend members $iterm
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    lassign [centroid $members] x y
    set tap_net [clock_buffer clk_${band}_$kind $trunk_buffer $x $y $band_net]
    dict set tap_inputs ${band}_$kind [[lindex [$tap_net getITerms] 0] getInst]
    foreach iterm $members {
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
  }
}

# register trees
# One tree for each tap. Gated nets are not listed, so the gate copies drive their
# registers directly. No non-default rules, because repair_timing after a tree with them
# is known to stop with ODB-0445 in this tool.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
set roots [lmap inst $band_heads {$inst findITerm A}]

# gate-tree outliers
# The builder puts a few gates on a leaf far from them, and their clock pins then see
# over 60 ps of slew at TT. A gate more than 20 um from its leaf buffer moves to the
# nearest gate-tree leaf buffer, if that one is nearer.
set gate_reach [ord::microns_to_dbu 20]
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A leaf that lies behind another gate is left out, because a gate moved there would
# take that gate's enable too, or close a loop through its own output.
proc behind_gate {iterm} {
  set net [[$iterm getInst] findITerm A]
  set net [$net getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set gate_leaves {}
foreach gate [find_insts_by_master ICG*] {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && ![behind_gate $driver]} {
    lappend gate_leaves $driver
  }
}
set gate_leaves [lsort -unique $gate_leaves]
set moved_gates 0
foreach gate [find_insts_by_master ICG*] {
  set clock_pin [$gate findITerm CLK]
  lassign [centre_of [$clock_pin getBBox]] x y
  lassign [centre_of [[[$clock_pin getNet] getFirstOutput] getBBox]] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $gate_reach} {
    continue
  }
  set nearest ""
  foreach leaf $gate_leaves {
    lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
    set reach [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$reach < $distance} {
      set distance $reach
      set nearest $leaf
    }
  }
  if {$nearest ne ""} {
    $clock_pin disconnect
    $clock_pin connect [$nearest getNet]
    incr moved_gates
  }
}
puts "gates moved to a nearer leaf: $moved_gates"

# A gate-tree leaf that drives more than 20 gates gets the strongest buffer.
set strong_leaves 0
foreach leaf $gate_leaves {
  set inst [$leaf getInst]
  if {[[$leaf getNet] getITermCount] > 21} {
    $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    incr strong_leaves
  }
}
puts "gate-tree leaves on BUFx24: $strong_leaves"

# register-tree outliers
# On the thin south band the builder strung one leaf of 20 registers over 185 um, and
# the far clock pins saw 79 ps of slew at TT against the 60 ps limit (cluster trial 4).
# A register more than 30 um from its leaf buffer moves to the nearest register-tree
# leaf buffer, if that one is nearer and drives fewer than 24 pins.
set register_reach [ord::microns_to_dbu 30]
set register_leaf_limit 24
set register_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && ![behind_gate $driver]} {
    lappend register_leaves $driver
  }
}
set register_leaves [lsort -unique $register_leaves]
set moved_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $register_leaves $driver] < 0} {
    continue
  }
  lassign [centre_of [$clock_pin getBBox]] x y
  lassign [centre_of [$driver getBBox]] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $register_reach} {
    continue
  }
  set nearest ""
  foreach leaf $register_leaves {
    if {[[$leaf getNet] getITermCount] > $register_leaf_limit} {
      continue
    }
    lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
    set reach [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$reach < $distance} {
      set distance $reach
      set nearest $leaf
    }
  }
  if {$nearest ne ""} {
    $clock_pin disconnect
    $clock_pin connect [$nearest getNet]
    incr moved_registers
  }
}
puts "registers moved to a nearer leaf: $moved_registers"

source /opt/signoff/sdc.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc register_arrivals {corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend found [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc slice_arrivals {corner} {
  global slices
  set found {}
  foreach inst $slices {
    lappend found [arrival_ps [get_pins [$inst getName]/clk] $corner]
  }
  return $found
}

# tap of each register, by walking up its clock net to a tap buffer
proc tap_of {iterm} {
  global tap_inputs
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {tap tap_inst} $tap_inputs {
      if {$inst eq $tap_inst} {
        return $tap
      }
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tap_means {} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    foreach corner {ss ff} {
      dict lappend times $tap $corner [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  set means [dict create]
  dict for {tap values} $times {
    foreach corner {ss ff} {
      set list {}
      foreach {key value} $values {
        if {$key eq $corner} {
          lappend list $value
        }
      }
      dict set means $tap $corner [mean $list]
      dict set means $tap count [llength $list]
    }
  }
  return $means
}

# tap balance
# Each tap that comes early gets delay stages in front of it, so that its mean register
# arrival meets the latest tap's at both corners.
set tap_stages [dict create]
set tap_step [ord::microns_to_dbu 50]
set compact_step [ord::microns_to_dbu 1.08]
proc set_tap_chain {tap wire compact} {
  global tap_inputs tap_stages delay_buffer tap_step compact_step
  set inst [dict get $tap_inputs $tap]
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  if {[dict exists $tap_stages $tap]} {
    set old [tcl::mathop::+ {*}[dict get $tap_stages $tap]]
  } else {
    set old 0
  }
  for {set stage 0} {$stage < $old} {incr stage} {
    set driver [[$net getFirstOutput] getInst]
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $wire + $compact} {incr stage} {
    if {$stage < $wire} {
      set offset [expr {$stage % 2 ? -$tap_step : $tap_step}]
    } else {
      set offset [expr {($stage - $wire + 1) * $compact_step}]
    }
    if {[string match control* $tap]} {
      set location [list $x [expr {$y + $offset}]]
    } else {
      set location [list [expr {$x + $offset}] $y]
    }
    set net [clock_buffer clk_${tap}_delay_$stage $delay_buffer {*}$location $net]
  }
  $input connect $net
  dict set tap_stages $tap [list $wire $compact]
}

proc report_taps {means title} {
  puts $title
  dict for {tap values} $means {
    puts [format "  %-18s %5d registers  mean %6.1f ps (SS) %6.1f ps (FF)" $tap [dict get $values count] \
      [dict get $values ss] [dict get $values ff]]
  }
}

# Two kinds of stage: one that drives a wire of about 100 um, zigzag along its band or
# the spine, whose delay scales between the corners like that of the wire-heavy gated
# branches, and a compact one that scales like a bare buffer. The mix that brings a tap
# nearest the latest tap at both corners is chosen from estimated stage delays, and chosen
# again after each tap's delays are scaled to what the first choice measured.
# tap copies
# The builder can copy a tap buffer for a far sink (clone_N_ ahead of the tap's name),
# fed past the tap from the band run, where the tap's delay stages would miss it. Each
# copy stays beside its sinks but is fed from the nearest leaf net of a tap of its kind,
# through repeaters every 40 um where that leaf is far, so its sinks follow the taps'
# delay stages; the wire buffers that fed it from the band run are removed. Moving the
# sinks themselves onto a far leaf left a clock pin at 182 ps of slew (tree run 7).
proc leaf_nets_of {tap} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clone_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set drives_register 1
        break
      }
    }
    if {$drives_register && [tap_of [$inst findITerm A]] eq $tap} {
      lappend found $output
    }
  }
  return $found
}
set redrive_step [ord::microns_to_dbu 40]
set redrive_buffer BUFx4f_ASAP7_75t_L
set folded 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original]} {
    continue
  }
  set tap ""
  dict for {name tap_inst} $tap_inputs {
    if {[$tap_inst getName] eq $original} {
      set tap $name
    }
  }
  if {$tap eq ""} {
    continue
  }
  # The taps are balanced to one arrival, so a leaf of any tap of the same kind serves:
  # the one copy seen so far fed a register at the north band's lower edge that the band
  # split had given to the control tap, whose nearest leaf was 210 um away.
  set kind [lindex [split $tap _] end]
  set leaves {}
  dict for {name -} $tap_inputs {
    if {[lindex [split $name _] end] eq $kind} {
      lappend leaves {*}[leaf_nets_of $name]
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf net of a $kind tap for [$inst getName]"
  }
  lassign [[$inst findITerm A] getAvgXY] - x y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] - leaf_x leaf_y
    set reach [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$reach < $distance} {
      set distance $reach
      set nearest $leaf
    }
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  while {$net ne "NULL" && [$net getITermCount] == 1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match wire* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  lassign [$nearest getAvgXY] - leaf_x leaf_y
  set repeaters [expr {int(ceil(double($distance) / $redrive_step)) - 1}]
  set feed [$nearest getNet]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    set feed [clock_buffer clk_${tap}_redrive_${folded}_$k $redrive_buffer \
      [expr {int($leaf_x + $fraction * ($x - $leaf_x))}] [expr {int($leaf_y + $fraction * ($y - $leaf_y))}] $feed]
  }
  $input connect $feed
  puts [format "tap copy %s fed from leaf %s, %.1f um away, through %d repeaters" [$inst getName] \
    [[$nearest getInst] getName] [ord::dbu_to_microns $distance] [expr {max($repeaters, 0)}]]
  incr folded
}
puts "tap copies fed from their taps' leaves: $folded"

estimate_parasitics -placement
set means [tap_means]
report_taps $means "tap arrivals as built"
set built $means
foreach corner {ss ff} {
  set target($corner) [tcl::mathfunc::max {*}[lmap {tap values} $means {dict get $values $corner}]]
}
set stage_estimate {wire {ss 47.0 ff 34.0} compact {ss 22.0 ff 13.2}}
set scale [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {tap values} $means {
    set chosen [expr {[dict exists $tap_stages $tap] ? [dict get $tap_stages $tap] : {0 0}}]
    foreach corner {ss ff} {
      set factor($corner) 1.0
      lassign $chosen wire compact
      set predicted [expr {$wire * [dict get $stage_estimate wire $corner] + $compact * [dict get $stage_estimate compact $corner]}]
      if {$predicted > 0} {
        set factor($corner) [expr {([dict get $values $corner] - [dict get $built $tap $corner]) / $predicted}]
      }
    }
    set best $chosen
    set best_error 1e9
    for {set wire 0} {$wire <= 12} {incr wire} {
      for {set compact 0} {$compact <= 8} {incr compact} {
        set error 0
        foreach corner {ss ff} {
          set delay [expr {$factor($corner) * ($wire * [dict get $stage_estimate wire $corner] + $compact * [dict get $stage_estimate compact $corner])}]
          set gap [expr {$target($corner) - [dict get $built $tap $corner] - $delay}]
          set error [expr {max($error, abs($gap))}]
        }
        if {$error < $best_error - 0.5} {
          set best_error $error
          set best [list $wire $compact]
        }
      }
    }
    if {$best ne $chosen} {
      set_tap_chain $tap {*}$best
    }
  }
  estimate_parasitics -placement
  set means [tap_means]
  report_taps $means "tap arrivals after balance pass [expr {$pass + 1}]"
}
dict for {tap stages} $tap_stages {
  puts "tap $tap: [lindex $stages 0] wire stages, [lindex $stages 1] compact stages"
}

# leaf balance
# Within a tap the builder's leaves still spread by about 50 ps. Each leaf net that comes
# early gets delay buffers in front of its driver, as many as bring its mean arrival
# nearest a target at both corners. The target is the 85th percentile of the leaf nets'
# means, which bounds the buffer count; the latest nets stay as built.
set balance_buffer BUFx4f_ASAP7_75t_L
set balance_step {ss 16.8 ff 9.5}

proc leaf_means {} {
  global block
  set drivers {}
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if {![dict exists $drivers $name]} {
      dict set drivers $name [[$net getFirstOutput] getInst]
    }
    foreach corner {ss ff} {
      dict lappend times $name $corner [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  set means {}
  dict for {name values} $times {
    set found {}
    foreach corner {ss ff} {
      set list {}
      foreach {key value} $values {
        if {$key eq $corner} {
          lappend list $value
        }
      }
      dict set found $corner [mean $list]
    }
    dict set means $name [list [dict get $drivers $name] $found]
  }
  return $means
}

set balance_buffers 0
estimate_parasitics -placement
set means [leaf_means]
foreach corner {ss ff} {
  set sorted [lsort -real [lmap {name entry} $means {dict get [lindex $entry 1] $corner}]]
  set target($corner) [lindex $sorted [expr {int(0.85 * ([llength $sorted] - 1))}]]
}
dict for {name entry} $means {
  lassign $entry driver found
  set best_count 0
  set best_error 1e9
  for {set count 0} {$count <= 8} {incr count} {
    set error 0
    foreach corner {ss ff} {
      set error [expr {max($error, abs($target($corner) - [dict get $found $corner] - $count * [dict get $balance_step $corner]))}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best_count $count
    }
  }
  if {$best_count == 0} {
    continue
  }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    continue
  }
  set net [$input getNet]
  $input disconnect
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $best_count} {incr index} {
    set net [clock_buffer clk_balance_${balance_buffers} $balance_buffer $x $y $net]
    incr balance_buffers
  }
  $input connect $net
}
puts [format "leaf balance: %d buffers in front of %d leaf nets, target %.1f ps (SS) %.1f ps (FF)" \
  $balance_buffers [dict size $means] $target(ss) $target(ff)]

# slice taps up and down the spine
# One buffer drives the two slices of a row, and one buffer each half of the rows.
set rows [dict create]
foreach inst $slices {
  set box [[$inst findITerm clk] getBBox]
  dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] [$inst findITerm clk]
}
set halves [dict create]
foreach y [lsort -integer [dict keys $rows]] {
  dict lappend halves [expr {$y < $port_y ? "south" : "north"}] $y
}
set slice_branches {}
dict for {half ys} $halves {
  set branch [clock_buffer clk_slices_$half $trunk_buffer $spine_x [expr {round([mean $ys])}] $spine_net]
  lappend slice_branches [[lindex [$branch getITerms] 0] getInst]
  foreach y $ys {
    set row_net [clock_buffer clk_slices_[lsearch [lsort -integer [dict keys $rows]] $y] \
      $trunk_buffer $spine_x $y $branch]
    foreach pin [dict get $rows $y] {
      $pin connect $row_net
    }
  }
}
set slice_inputs [lmap inst $slice_branches {$inst findITerm A}]

# delay chain ahead of the register tree or the slice taps, whichever must come later
# Each delayed input gets its own stages right in front of it, so that a stage drives no
# long wire and adds a bare buffer's delay.
set chain_cells {}
set delayed $roots
proc set_delay_chain {count} {
  global block chain_cells delayed spine_net delay_buffer
  set outputs [lmap inst $chain_cells {[$inst findITerm Y] getNet}]
  foreach inst $chain_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  set chain_cells {}
  foreach iterm $delayed {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set index 0
  foreach iterm $delayed {
    lassign [[$iterm getInst] getLocation] x y
    set net $spine_net
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [clock_buffer clk_delay_${index}_$stage $delay_buffer $x [expr {$y - ($stage + 1) * [ord::microns_to_dbu 1.08]}] $net]
      lappend chain_cells [[lindex [$net getITerms] 0] getInst]
    }
    $iterm connect $net
    incr index
  }
}

proc lead_error {count} {
  global insertion
  set_delay_chain $count
  estimate_parasitics -placement
  set result {}
  foreach corner {ss ff} {
    set lead [expr {[mean [register_arrivals $corner]] - [mean [slice_arrivals $corner]]}]
    dict set result $corner [expr {$lead - $insertion($corner)}]
  }
  puts [format "delay chain %d: lead error %.1f ps (SS), %.1f ps (FF)" $count \
    [dict get $result ss] [dict get $result ff]]
  return $result
}

# chain length
# The chain delays the registers when the slices lead by too little, else the slice
# taps. Each stage's delay is measured from a trial chain, and the length chosen that
# keeps the worse of the two corners' errors smallest.
set trial 6
set bare [lead_error 0]
if {[dict get $bare ss] + [dict get $bare ff] > 0} {
  set_delay_chain 0
  set delayed $slice_inputs
  set chain_side "slice taps"
} else {
  set chain_side "register tree"
}
set trial_error [lead_error $trial]
foreach corner {ss ff} {
  set stage($corner) [expr {([dict get $trial_error $corner] - [dict get $bare $corner]) / $trial}]
}
if {$stage(ss) * $stage(ff) <= 0} {
  error "the delay chain does not move the lead the same way at both corners"
}
set chain_length 0
set best 1e9
for {set count 0} {$count <= 80} {incr count} {
  set worst 0
  foreach corner {ss ff} {
    set worst [expr {max($worst, abs([dict get $bare $corner] + $count * $stage($corner)))}]
  }
  if {$worst < $best} {
    set best $worst
    set chain_length $count
  }
}
set measured [lead_error $chain_length]
set step [expr {round(-([dict get $measured ss] / $stage(ss) + [dict get $measured ff] / $stage(ff)) / 2)}]
if {$step != 0 && $chain_length + $step >= 0} {
  set again [lead_error [expr {$chain_length + $step}]]
  set worse_before [expr {max(abs([dict get $measured ss]), abs([dict get $measured ff]))}]
  set worse_after [expr {max(abs([dict get $again ss]), abs([dict get $again ff]))}]
  if {$worse_after < $worse_before} {
    incr chain_length $step
  } else {
    lead_error $chain_length
  }
}
puts "delay chain of $chain_length stages ahead of the $chain_side"
global_connect

# constraints against the built tree
# The SDC measures the mean register arrival once the tree is flagged and gives the port
# delays a reference pin there.
set ::clock_tree_built 1
puts "SDC-READ-BEGIN $sdc_file"
read_sdc $sdc_file
puts "SDC-READ-END"
estimate_parasitics -placement

proc report_tree {title} {
  global reports_dir insertion
  set report [open $reports_dir/cts_tree.txt a]
  puts $report $title
  foreach corner {ss ff} {
    set registers [register_arrivals $corner]
    set pins [slice_arrivals $corner]
    set register_mean [mean $registers]
    set lead [expr {$register_mean - [mean $pins]}]
    puts $report [format "  %s registers  %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
      $corner [llength $registers] [tcl::mathfunc::min {*}$registers] $register_mean \
      [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    puts $report [format "  %s slice pins %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
      $corner [llength $pins] [tcl::mathfunc::min {*}$pins] [mean $pins] [tcl::mathfunc::max {*}$pins] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    puts $report [format "  %s slice lead %6.1f ps against an insertion of %6.1f ps (error %+.1f ps)" \
      $corner $lead $insertion($corner) [expr {$lead - $insertion($corner)}]]
  }
  close $report
}
file delete $reports_dir/cts_tree.txt
set report [open $reports_dir/cts_tree.txt w]
puts $report [format "slice insertion              %6.1f ps (SS) %6.1f ps (FF), from %s" \
  $insertion(ss) $insertion(ff) $insertion_source]
puts $report [format "slice view clock path SS     %6.1f to %6.1f ps" $view_min(ss) $view_max(ss)]
puts $report [format "slice view clock path FF     %6.1f to %6.1f ps" $view_min(ff) $view_max(ff)]
puts $report [format "trunk buffers                %6d" [expr {$segments + 1}]]
puts $report [format "clock gates                  %6d (%d copies, %s)" [expr {[llength $gates] + $gate_copies}] $gate_copies [$gate_master getName]]
puts $report [format "gates moved to a nearer leaf %6d" $moved_gates]
puts $report [format "registers moved to a leaf   %6d" $moved_registers]
puts $report [format "gate-tree leaves on BUFx24   %6d" $strong_leaves]
dict for {tap stages} $tap_stages {
  puts $report [format "tap delay stages %-18s %2d wire, %2d compact" $tap {*}$stages]
}
puts $report [format "leaf balance buffers         %6d (%s, %d leaf nets)" $balance_buffers $balance_buffer [dict size $means]]
puts $report [format "delay chain stages           %6d (%s, ahead of the %s)" $chain_length $delay_buffer $chain_side]
close $report
report_tree "clock arrival before repair"

# slew and load
# The gate copies load each enable net several times over, and some bus wires from the
# placement stage reach the north band with slews over 800 ps, which setup repair does
# not mend. scan_en is left free, because the tool skips a net held constant.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 150
global_connect

# setup repair in the functional mode
# Three passes over a tenth of the violating endpoints bound the stage's run time. The
# repair keeps the repeaters that the slew repair put on long wires: removing them left
# 466 um of bare wire on a slice's scan output (tree run 9, -209.3 ps). The top's global
# routing has no repair of its own, and its wires read slower than these estimates: the
# crossbar register that was worst on global routes (-171.0 ps) had +39.4 ps here. So
# the repair aims 100 ps above the clock.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -max_passes 3 -repair_tns 10 -skip_last_gasp -skip_buffer_removal \
  -setup_margin 100
global_connect

# hold repair in both modes
# Holding scan_en at 1 times the chains' shift paths, which the functional mode leaves out.
# The repair stops with RSZ-0060 at its buffer limit, which a tree with a wide spread can
# reach. The stage then goes on with the buffers inserted so far, so that its database
# and reports show what is left.
# delay cells for hold
# The platform bars the kit's HB delay cells with the other *xp* cells. Freed for hold
# repair alone, one of them does the work of several buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  estimate_parasitics -placement
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40} message]} {
    puts "hold repair with scan_en at $mode stopped: $message"
  }
}
set_case_analysis 0 [get_ports scan_en]
global_connect

# hold buffers, and those in front of a slice input
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_buffers
  }
}
set slice_buffers {}
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $before [$driver getName]]} {
        break
      }
      dict set slice_buffers [$driver getName] 1
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input [$candidate getNet]
        }
      }
      if {$input eq "" || $input eq "NULL"} {
        break
      }
      set net $input
    }
  }
}

# legalisation
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
save_stage 5_cts

# reports
report_tree "clock arrival after repair and legalisation"
set report [open $reports_dir/cts_tree.txt a]
puts $report [format "hold buffers inserted        %6d" $hold_buffers]
puts $report [format "  in front of a slice input  %6d" [dict size $slice_buffers]]
set slews {}
foreach pin [concat [sta::all_registers -clock_pins] [lmap inst $slices {get_pins [$inst getName]/clk}]] {
  if {![catch {get_property $pin slew_max} slew]} {
    lappend slews $slew
  }
}
if {[llength $slews] > 0} {
  puts $report [format "worst clock pin slew         %6.1f ps" [tcl::mathfunc::max {*}$slews]]
}
close $report

report_cts -out_file $reports_dir/cts_builder.txt
report_worst_slack -max -digits 1 > $reports_dir/cts_wns.txt
report_tns -max -digits 1 >> $reports_dir/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports_dir/cts_wns.txt
report_tns -min -digits 1 >> $reports_dir/cts_wns.txt
report_clock_skew -setup -scenes ss -digits 1 >> $reports_dir/cts_wns.txt
report_clock_skew -hold -scenes ff -digits 1 >> $reports_dir/cts_wns.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 >> $reports_dir/cts_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_drv.txt

foreach file {cts_tree.txt cts_wns.txt} {
  puts [read [open $reports_dir/$file]]
}
