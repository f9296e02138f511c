# Splitting of routed nets over the slew, load or fanout limits, shared by the ECO and the
# slew and load stage. Both read the extracted wires of a routed database before calling.

# pins over the limits with scan_en free, with the slew limit set to $slew_limit ps,
# as a flat list of pin name and value; the report of the check goes to $file
proc split_violators {slew_limit file} {
  unset_case_analysis [get_ports scan_en]
  set_max_transition $slew_limit [current_design]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr rows
    }
    if {[regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line match pin value]} {
      lappend pins $pin $value
    }
  }
  if {$rows != [llength $pins] / 2} {
    error "$file: $rows violations but [expr {[llength $pins] / 2}] rows read"
  }
  return $pins
}

proc split_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Each net named by $found keeps its nearer loads. Its farther half, every load more than
# 25 um from the driver and every load over the limit move to a new buffer at their
# centre, so that the long wire ends at one input instead of at the far loads' spread.
# Ports and clock nets are left, and said so in the report. The new buffers and repeaters
# are returned, placed but not legalised.
proc split_nets {found report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set sta_nets [dict create]
  foreach {name value} $found {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the report names a pin $name that the timer does not find"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $report "left: $name is a port, whose buffer the ECO places"
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts $report "left: $name is on the clock net [$net getName], which the tree stage owns"
      continue
    }
    dict lappend nets [$net getName] $iterm
    dict set sta_nets [$net getName] [get_nets -of_objects $pin]
  }

  set buffer_cell BUFx6f_ASAP7_75t_L
  set new_cells {}
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts $report "left: net $name has no cell driving it"
      continue
    }
    set driver_inst [$driver getInst]
    if {[llength $loads] < 2} {
      puts $report "left: net $name has [llength $loads] load, which a split cannot share"
      continue
    }
    lassign [split_iterm_xy $driver] dx dy
    set ranked {}
    foreach load $loads {
      lassign [split_iterm_xy $load] x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $load]
    }
    set ranked [lsort -real -index 0 $ranked]
    # Loads more than 25 um from the driver move as well. When every load is that far,
    # all of them move, and the long wire from the driver ends at the new buffer's one
    # input: on slice routing run 13 the stage kept the nearer half of net9241's loads on
    # a BUFx5 50 um away, and they reached 497 ps of slew at SS.
    set near_limit [ord::microns_to_dbu 25.0]
    set far [dict create]
    foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
      dict set far [lindex $entry 1] 1
    }
    foreach entry $ranked {
      if {[lindex $entry 0] > $near_limit} {
        dict set far [lindex $entry 1] 1
      }
    }
    foreach iterm $pins {
      if {[$iterm isInputSignal]} {
        dict set far $iterm 1
      }
    }
    if {[dict size $far] == [llength $loads] && [lindex $ranked 0 0] <= $near_limit} {
      set far [dict create]
      foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
        dict set far [lindex $entry 1] 1
      }
    }
    set sta_net [dict get $sta_nets $name]
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects $sta_net] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set sum_x 0
    set sum_y 0
    set load_pins {}
    foreach iterm [dict keys $far] {
      lassign [split_iterm_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [dict get $sta_pins $iterm]
    }
    set count [dict size $far]
    set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
    set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
    set buffer_name drv_split
    insert_buffer -buffer_cell $buffer_cell -net $sta_net \
      -load_pins $load_pins -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_out
    # the tool adds a suffix to both names, so the buffer is found from a moved load
    set new_net [[lindex [dict keys $far] 0] getNet]
    if {$new_net eq $net} {
      error "insert_buffer left the loads of $name on their net"
    }
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "no buffer drives the moved loads of $name"
    }
    lappend new_cells $buffer
    puts $report [format "split: net %s, %d of %d loads moved to %s (%s) at %.2f %.2f um" \
      $name $count [llength $loads] [$buffer getName] [[$buffer getMaster] getName] \
      [ord::dbu_to_microns [lindex [$buffer getLocation] 0]] [ord::dbu_to_microns [lindex [$buffer getLocation] 1]]]

    # A new buffer further than 25 um from the driver gets a repeater halfway, since the
    # old driver would otherwise carry the whole distance: on slice routing run 14 such
    # a split took 560 ps of slew at SS on the new buffer's input.
    set bx [ord::microns_to_dbu $x]
    set by [ord::microns_to_dbu $y]
    if {abs($bx - $dx) + abs($by - $dy) > $near_limit} {
      set buffer_input [sta::find_pin "[$buffer getName]/A"]
      set mx [ord::dbu_to_microns [expr {($bx + $dx) / 2}]]
      set my [ord::dbu_to_microns [expr {($by + $dy) / 2}]]
      insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [list $buffer_input] \
        -location [list $mx $my] -buffer_name drv_repeat -net_name drv_repeat_out
      set repeater ""
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      if {$repeater eq "" || $repeater eq $driver_inst} {
        error "no repeater drives [$buffer getName] on net $name"
      }
      lappend new_cells $repeater
      puts $report [format "repeat: net %s, %s (%s) at %.2f %.2f um drives %s" \
        $name [$repeater getName] [[$repeater getMaster] getName] $mx $my [$buffer getName]]
    }
  }
  flush $report
  return $new_cells
}
