# Bad stitched slices for the chain rules of scripts/check_floorplan.py, one a session.
# CASE names the fault, which is made on DB_IN (the stitched slice) and written to DB_OUT.
read_db $::env(DB_IN)
set block [ord::get_db_block]

proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {flop} {
  return [[$flop findITerm QN] getNet]
}

proc move_input {flop net} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $net
}

# flops of a chain in order
proc chain {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {$net ne "NULL" && [set si [scan_input $net]] ne "NULL"} {
    lappend flops [$si getInst]
    set net [output_net [$si getInst]]
  }
  if {[llength $flops] < 4} {
    error "chain $bit has [llength $flops] flops"
  }
  return $flops
}

# the port, or the input of the buffer ahead of it, on the net of the chain's last flop
proc chain_end {bit} {
  set term [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $term
    }
    set term [$driver findITerm A]
    set net [$term getNet]
  }
  error "scan_out\[$bit\] is not driven by a scan flop"
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

switch $::env(CASE) {
  scan_dropped {
    # chain 3 hangs behind chain 2, so scan_in[3] feeds nothing and scan_out[2] is open
    set end [chain_end 2]
    set tail [lindex [chain 2] end]
    $end disconnect
    move_input [lindex [chain 3] 0] [output_net $tail]
  }
  scan_unbalanced {
    # two flops from the middle of chain 0 move to the middle of chain 1
    for {set moved 0} {$moved < 2} {incr moved} {
      set donor [chain 0]
      set middle [expr {[llength $donor] / 2}]
      set flop [lindex $donor $middle]
      move_input [lindex $donor [expr {$middle + 1}]] [[$flop findITerm SI] getNet]
      set receiver [chain 1]
      set middle [expr {[llength $receiver] / 2}]
      move_input $flop [output_net [lindex $receiver $middle]]
      move_input [lindex $receiver [expr {$middle + 1}]] [output_net $flop]
    }
  }
  scan_far_end {
    # the flop of chain 0 farthest from scan_out[0] moves to the end of the chain
    set end [chain_end 0]
    set flops [chain 0]
    lassign [centre [$block findBTerm "scan_out\[0\]"]] x y
    set farthest ""
    set longest -1
    foreach flop [lrange $flops 0 end-2] {
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance > $longest} {
        set longest $distance
        set farthest $flop
      }
    }
    set index [lsearch -exact $flops $farthest]
    move_input [lindex $flops [expr {$index + 1}]] [[$farthest findITerm SI] getNet]
    move_input $farthest [output_net [lindex $flops end]]
    $end disconnect
    $end connect [output_net $farthest]
    puts "[$farthest getName] ends chain 0, [ord::dbu_to_microns $longest] um from scan_out\[0\]"
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_db $::env(DB_OUT)
