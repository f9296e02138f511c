set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# routed parasitics
# Extraction drops the router's patches from the database in memory, so every extraction
# runs in a session of its own on a written database.
if {[info exists ::env(DRV_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(DRV_SPEF)
  exit
}
proc extract_database {database spef} {
  global build_dir corners
  file delete $spef
  exec env DRV_EXTRACT=1 DB_IN=$database DRV_SPEF=$spef [info nameofexecutable] \
    -no_init -no_splash -exit [info script] > $build_dir/logs/[file rootname [file tail $spef]]_extract.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $database wrote no $spef"
  }
}
extract_database $::env(DB_IN) $build_dir/drv_before.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/drv_before.spef
}

# slew, load and fanout on the routed wires
# The resizer cannot see a miss that only the routed wires make. On whole slice run 11 the
# ECO sized the read-mux driver place9678 from BUFx6f to BUFx16f, legalisation moved it
# 4.5 um, and its 28 loads, routed again over 49 um of the ring, reached 370 ps of slew at
# SS against the 320 ps limit where the repair had seen 296 ps; a repair of its own on
# extracted wires rates the new nets without wire (EST-0027) and left 334.8 ps on whole
# slice run 12. The ECO therefore splits the nets over 90% of the limits on the wires as
# routed, before its hold repair and its one full reroute, and this stage checks the
# ECO's new wires at 95% (with scan_en free, as in the repairs) and splits what is left.
# On slice routing run 12, whose ECO did not split, this stage split 7 nets and routed
# every wire again; 6 pins were still over 320 ps on the new wires.
set report [open $reports_dir/drv_repair.txt w]
source $::env(FLOW_LIB)/net_split.tcl
set slew_limit 304
set found [split_violators $slew_limit $reports_dir/drv_before.txt]
puts $report "before: [expr {[llength $found] / 2}] pins over 95% of a slew, load or fanout limit"
set new_cells [split_nets $found $report]

# nets with one load
# A net over the limits with one load cannot be split, so it gets a repeater halfway
# between its driver and its load. The ECO of slice routing run 13 left two such nets
# (_37228_ and _37267_) among the 208 pins over 90% on the wires as routed.
proc repeat_single_loads {found report} {
  set block [ord::get_db_block]
  set repeated [dict create]
  set new_cells {}
  foreach {name value} $found {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [dict exists $repeated [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      } elseif {[$candidate isInputSignal]} {
        lappend loads $candidate
      }
    }
    if {$driver eq "" || [llength $loads] != 1} {
      continue
    }
    dict set repeated [$net getName] 1
    set load [lindex $loads 0]
    set sta_net [get_nets -of_objects $pin]
    set load_pin ""
    foreach candidate [get_pins -of_objects $sta_net] {
      if {[sta::sta_to_db_pin $candidate] eq $load} {
        set load_pin $candidate
      }
    }
    if {$load_pin eq ""} {
      error "the timer holds no load pin of net [$net getName]"
    }
    lassign [split_iterm_xy $driver] dx dy
    lassign [split_iterm_xy $load] lx ly
    set x [ord::dbu_to_microns [expr {($dx + $lx) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $ly) / 2}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $sta_net -load_pins [list $load_pin] \
      -location [list $x $y] -buffer_name drv_repeat -net_name drv_repeat_out
    set new_net [$load getNet]
    if {$new_net eq $net} {
      error "insert_buffer left the load of [$net getName] on its net"
    }
    set buffer ""
    foreach candidate [$new_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
      }
    }
    if {$buffer eq ""} {
      error "no repeater drives the load of [$net getName]"
    }
    lappend new_cells $buffer
    puts $report [format "repeater: net %s, one load, %s at %.2f %.2f um" [$net getName] [$buffer getName] $x $y]
  }
  flush $report
  return $new_cells
}
lappend new_cells {*}[repeat_single_loads $found $report]

if {[llength $new_cells] == 0} {
  save_stage 5_drv
  close $report
  puts [read [open $reports_dir/drv_repair.txt]]
  exit
}

# legalisation and routing
# Only the new buffers move. Every signal wire is then routed again, as in the ECO: with
# only the split nets and the short nets beside the new buffers routed again, the router
# kept the rest and ended the first attempt on slice routing run 12 with 356 violations,
# and its first round had to route 10,012 nets again. The global route is built again
# first, because an incremental route in a session that read a routed database starts
# from an empty grid.
remove_fillers
pin_access
if {$level eq "llr_cluster"} {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  set_global_routing_layer_adjustment M6-M7 0.05
} else {
  set_global_routing_layer_adjustment M2-$max_layer 0.20
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set rerouted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set rerouted [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts $report "nets rerouted [dict size $rerouted]"
global_route -end_incremental -allow_congestion

set fillers {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# routing
# Nets named by violations that the router leaves, with the signal nets of the cells
# within 2 um of each, are routed again, for at most three rounds. The markers that the
# ECO itself left under the supply via stacks are not counted and their nets are not
# routed again, because routing those again put a real short to VDD there on whole slice
# run 12. A pin that a new buffer leaves without an access point stops the router
# (DRT-1231), and its net is then routed again.
set number {([-0-9.]+)}
proc markers {file} {
  global number
  if {![file exists $file]} {
    error "no router report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match names x0 y0 x1 y1 layer} [regexp -all -inline \
      "srcs: (\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
    lappend found [list $x0 $y0 $x1 $y1 $layer $names]
  }
  if {[llength $found] != [regexp -all {violation type:} $text]} {
    error "$file: [regexp -all {violation type:} $text] violations but [llength $found] markers read"
  }
  return $found
}
set known [dict create]
foreach marker [markers $reports_dir/eco_drc.rpt] {
  dict set known [lrange $marker 0 4] 1
}

set bin_size [ord::microns_to_dbu 5.0]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}
proc nets_near {x0 y0 x1 y1} {
  global bins bin_size
  set margin [ord::microns_to_dbu 2.0]
  set x0 [expr {[ord::microns_to_dbu $x0] - $margin}]
  set y0 [expr {[ord::microns_to_dbu $y0] - $margin}]
  set x1 [expr {[ord::microns_to_dbu $x1] + $margin}]
  set y1 [expr {[ord::microns_to_dbu $y1] + $margin}]
  set nets {}
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach inst [dict get $bins $bx,$by] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend nets $net
          }
        }
      }
    }
  }
  return $nets
}
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
proc find_net {name} {
  global block
  set plain [string map {\\ ""} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "the router names a net $name that the database does not hold"
}

# The router's passes are bounded as in the ECO, fifteen at the top and thirty in the slice.
set route_passes [expr {$level eq "llr_cluster" ? 15 : 30}]
proc drv_route {} {
  global reports_dir route_passes
  detailed_route -output_drc $reports_dir/drv_drc.rpt -verbose 1 -droute_end_iter $route_passes
}
set rounds 0
for {set attempt 1} {$attempt <= 8} {incr attempt} {
  set route_log $build_dir/logs/drv_route$attempt.log
  if {[catch {tee -file $route_log drv_route} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set nets {}
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 on $pin, which names no connected pin"
      }
      lappend nets [$iterm getNet]
    }
    set more [destroy_wires $nets]
    if {$more == 0} {
      error $message
    }
    puts $report "routing attempt $attempt stopped with DRT-1231, $more more nets rerouted"
    flush $report
    continue
  }
  set new {}
  set old 0
  foreach marker [markers $reports_dir/drv_drc.rpt] {
    if {[dict exists $known [lrange $marker 0 4]]} {
      incr old
    } else {
      lappend new $marker
    }
  }
  puts $report "routing attempt $attempt ended with [llength $new] new violations and $old left by the ECO"
  flush $report
  if {[llength $new] == 0 || $rounds >= 3} {
    break
  }
  set nets [dict create]
  foreach marker $new {
    lassign $marker x0 y0 x1 y1 layer names
    foreach source $names {
      if {[regexp {^net:(.+)$} $source match name]} {
        set net [find_net $name]
        dict set nets [$net getName] $net
      }
    }
    foreach net [nets_near $x0 $y0 $x1 $y1] {
      dict set nets [$net getName] $net
    }
  }
  set more [destroy_wires [dict values $nets]]
  incr rounds
  puts $report "round $rounds: $more nets named by or beside new violations rerouted"
  flush $report
}
save_stage 5_drv

# check on the new wires
extract_database $build_dir/5_drv.odb $build_dir/drv_after.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/drv_after.spef
}
set found [split_violators $slew_limit $reports_dir/drv_after.txt]
puts $report "after: [expr {[llength $found] / 2}] pins over 95% of a slew, load or fanout limit"
close $report
puts [read [open $reports_dir/drv_repair.txt]]
