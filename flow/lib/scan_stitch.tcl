source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# chains by level: count, first scan port bit and the edge that holds the scan ports
# The slices' chains reach scan_in[31:0] and scan_out[31:0] of the top through the RTL.
if {$level eq "llr_cluster"} {
  set chain_count 8
  set first_port 32
  set port_edge west
} else {
  set chain_count 4
  set first_port 0
  set port_edge east
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# driver of a net, as an iterm or a bterm
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# the net ahead of any buffers, its driver and the buffer input it feeds on the way
proc source_through_buffers {net} {
  set load NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return [list $net $driver $load]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $net $driver $load]
    }
    set load [$inst findITerm A]
    set net [$load getNet]
    if {$net eq "NULL"} {
      return [list NULL $driver $load]
    }
  }
}

proc from_input_port {net} {
  lassign [source_through_buffers $net] source driver
  return [expr {$driver ne "NULL" && [string match *dbBTerm* $driver]}]
}

# A chain must not end on a flop that samples a port, such as the first stage of the
# reset pipeline, nor on a register of the reset pipeline itself, whose output may only
# feed the next stage and the reset logic.
proc allowed_tail {flop} {
  if {[from_input_port [[$flop findITerm D] getNet]]} {
    return 0
  }
  return [expr {![string match *rst_n* [$flop getName]]}]
}

# scan flops
set flops [find_insts_by_master SDFH*]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# one clock domain
# Every flop must be clocked from clk, directly, through buffers or through an ICG
# whose own clock comes from clk. A second domain would need synchroniser-aware tails.
set clock_port [$block findBTerm clk]
foreach flop $flops {
  lassign [source_through_buffers [[$flop findITerm CLK] getNet]] net driver
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$flop getName]: clock from [$gate getName], not clk or an ICG"
    }
    lassign [source_through_buffers [[$gate findITerm CLK] getNet]] net driver
  }
  if {$driver ne $clock_port} {
    error "[$flop getName]: clock does not come from clk"
  }
}

# bands of equal count, south to north
set by_height [lsort -integer -index 2 [lmap flop $flops {concat [list $flop] [centre $flop]}]]
set strip_target [ord::microns_to_dbu 2.7]
set chains {}
set tails_moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]

  # Serpentine over an even number of strips, so that the chain starts and ends at
  # the edge beside the scan pins. About 2.7 um a strip balances the run along a strip
  # against the hops across it.
  set y0 [lindex $band 0 2]
  set y1 [lindex $band end 2]
  set strips [expr {max(2, 2 * round(double($y1 - $y0) / $strip_target / 2))}]
  set pitch [expr {max(1.0, double($y1 - $y0 + 1) / $strips)}]
  set rows [lrepeat $strips {}]
  foreach entry $band {
    set strip [expr {min($strips - 1, int(([lindex $entry 2] - $y0) / $pitch))}]
    lset rows $strip [concat [lindex $rows $strip] [list $entry]]
  }
  set order {}
  set outward [expr {$port_edge eq "east" ? "-decreasing" : "-increasing"}]
  set inward [expr {$port_edge eq "east" ? "-increasing" : "-decreasing"}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set direction [expr {$strip % 2 == 0 ? $outward : $inward}]
    foreach entry [lsort -integer $direction -index 1 [lindex $rows $strip]] {
      lappend order [lindex $entry 0]
    }
  }

  # a forbidden tail gives way to the last allowed flop, which moves to the end
  for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
    if {[allowed_tail [lindex $order $tail]]} {
      break
    }
  }
  if {$tail != [llength $order] - 1} {
    set keep [lindex $order $tail]
    set order [lreplace $order $tail $tail]
    lappend order $keep
    incr tails_moved
  }
  lappend chains $order
}

# stitch
# SDFH has only QN, so every flop inverts the bit it passes on.
set tie_nets [dict create]
set wire_lengths {}
set chain $first_port
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set length 0
  set previous [bterm_centre $scan_in]
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $si disconnect
    }
    $si connect $net
    set here [centre $flop]
    incr length [distance $previous $here]
    set previous $here
    set net [output_net $flop QN]
  }

  # the RTL drives scan_out low, through buffers; the last QN takes over the tie's place
  lassign [source_through_buffers [$scan_out getNet]] tail driver load
  if {$driver eq "NULL" || [string match *dbBTerm* $driver] ||
      ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a tie cell through buffers"
  }
  dict set tie_nets [$tail getName] $tail
  if {$tail eq [$scan_out getNet]} {
    $scan_out disconnect
    $scan_out connect $net
    incr length [distance $previous [bterm_centre $scan_out]]
  } else {
    $load disconnect
    $load connect $net
    incr length [distance $previous [centre [$load getInst]]]
  }
  lappend wire_lengths $length
  incr chain
}

# ties left without loads
set removed 0
dict for {name net} $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# walk every chain from its port and count what it reaches
set reached [dict create]
set scan_nets [dict create]
set lengths {}
for {set chain $first_port} {$chain < $first_port + $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  while {1} {
    dict set scan_nets [$net getName] $net
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $chain: net [$net getName] feeds [llength $next] scan inputs"
    }
    set flop [lindex $next 0]
    if {[dict exists $reached [$flop getName]]} {
      error "chain $chain: [$flop getName] reached twice"
    }
    dict set reached [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lassign [source_through_buffers [$scan_out getNet]] tail driver
  if {$tail ne $net} {
    error "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$length == 0} {
    error "chain $chain is empty"
  }
  lappend lengths $length
}
set missing [expr {$flop_count - [dict size $reached]}]
if {$missing != 0} {
  error "$missing scan flops are on no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  error "chain lengths $lengths differ by more than one flop"
}

# repeaters on the top's long scan wires
# The scan ports lie in the south band and the channels of the west edge, so chains of
# the north band run up to 500 um to their first flop and back from their last. They
# take repeaters at most 150 um apart, as the top's other long nets do. Every other net
# is held, so that the repair stays on the chains.
set repeaters 0
if {$level eq "llr_cluster"} {
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $scan_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  estimate_parasitics -placement
  repair_design -max_wire_length 150
  set repeaters [expr {[llength [$block getInsts]] - $before}]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# legalise after the tie removal and rejoin supplies
if {$removed > 0 || $repeaters > 0} {
  detailed_placement -incremental
}
global_connect
check_placement

# report and chain list
set report [open $reports_dir/scan_stitch.txt w]
puts $report "scan flops     $flop_count"
puts $report "ties removed   $removed"
puts $report "tails moved    $tails_moved"
if {$level eq "llr_cluster"} {
  puts $report "repeaters      $repeaters"
}
puts $report [format "%-6s %8s %14s  %-40s %s" chain flops "wire (um)" first last]
set total 0
set chain $first_port
foreach order $chains length $lengths wire $wire_lengths {
  set wire_um [ord::dbu_to_microns $wire]
  set total [expr {$total + $wire_um}]
  puts $report [format "%-6d %8d %14.1f  %-40s %s" $chain $length $wire_um \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
puts $report [format "total  %8d %14.1f" $flop_count $total]
puts $report "Each flop passes its scan input on inverted (QN only), so scan_out\[c\] is scan_in\[c\] delayed by the chain length and inverted when that length is odd."
puts $report "There is one clock domain. No chain ends on a flop that samples a port or on a reset pipeline register."
close $report

set list [open $reports_dir/scan_chains.txt w]
set chain $first_port
foreach order $chains {
  puts $list "chain $chain [llength $order]"
  incr chain
  foreach flop $order {
    puts $list "  [$flop getName]"
  }
}
close $list

puts [read [open $reports_dir/scan_stitch.txt]]
save_stage 4_stitched
