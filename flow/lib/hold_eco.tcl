set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl
set_propagated_clock [all_clocks]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Last hold repair, on the final wires
# The ECO repairs hold with buffers before its full reroute, and the slew and load stage
# may route every wire again after it, so a scan hop can end below zero: on slice routing
# run 21 the ECO's estimate read +5.0 ps at FF, its reroute left +0.5 ps and the slew and
# load stage's reroute -2.6 ps. The threshold swaps cannot slow those hops, whose hold
# buffers are already RVT and whose launching flops have little setup slack. This stage
# therefore reads the threshold swaps' database on its extracted wires and puts one RVT
# buffer in front of each endpoint with less than the hold target at FF in either mode.
# Only the new buffers move and only their two nets are routed again, so every other wire
# stays as it was timed. If the router cannot finish, the stage's input database goes
# on unchanged.

# routed parasitics
# Extraction drops the router's patches from the database in memory, so every extraction
# runs in a session of its own on a written database.
if {[info exists ::env(HOLD_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(HOLD_SPEF)
  exit
}
# The stage runs twice, because the router also reworks wires beside the new buffers: on
# the trial on run 21's database the 34 buffers took hold from -2.6 to -0.1 ps, the worst
# now a hop that had been above the target. The first run reads the threshold swaps'
# database and writes 5_hold1, the second reads that and writes 5_hold.
set output [dict get {5_vt.odb 5_hold1 5_hold1.odb 5_hold} [file tail $::env(DB_IN)]]

proc extract_database {database spef} {
  global build_dir
  file delete $spef
  exec env HOLD_EXTRACT=1 DB_IN=$database HOLD_SPEF=$spef [info nameofexecutable] \
    -no_init -no_splash -exit [info script] > $build_dir/logs/[file rootname [file tail $spef]]_extract.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $database wrote no $spef"
  }
}
extract_database $::env(DB_IN) $build_dir/${output}_before.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/${output}_before.spef
}

set report [open $reports_dir/$output.txt w]
proc hold_figures {report label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup_wns [sta::worst_slack -max]
  set hold_func [sta::worst_slack -min]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  puts $report [format "%-8s setup WNS %7.1f ps (func)  hold WNS %7.1f ps (func), %7.1f ps (scan_en at 1)" \
    $label $setup_wns $hold_func $hold_shift]
  flush $report
}
hold_figures $report before

# endpoints under the target
# The target of 3 ps leaves room between this stage's extraction and timing and the
# sign-off command's own. An endpoint whose setup slack is under the guard is left and
# reported, since the buffer adds about 20 ps at SS.
set hold_target 3.0
set setup_guard 40.0
set hold_buffer BUFx2_ASAP7_75t_R
set endpoints [dict create]
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $hold_target -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
      dict set endpoints $name $slack
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts $report "[dict size $endpoints] endpoints under $hold_target ps of hold at FF in either mode"

# setup slack of each endpoint, the worse of the two modes, read one mode at a time since
# each change of the case analysis times the design again
set setup_slacks [dict create]
foreach mode {0 1} {
  set_case_analysis $mode [get_ports scan_en]
  dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && [string is double -strict $setup] &&
        (![dict exists $setup_slacks $name] || $setup < [dict get $setup_slacks $name])} {
      dict set setup_slacks $name $setup
    }
  }
}
set_case_analysis 0 [get_ports scan_en]

# Global routing is built again first, because an incremental route in a session that
# read a routed database starts from an empty grid.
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

set new_cells {}
set touched [dict create]
dict for {name slack} $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report [format "left: %s (%.1f ps) is a port" $name $slack]
    continue
  }
  set setup [expr {[dict exists $setup_slacks $name] ? [dict get $setup_slacks $name] : ""}]
  if {$setup ne "" && $setup < $setup_guard} {
    puts $report [format "left: %s (%.1f ps of hold) has %.1f ps of setup" $name $slack $setup]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_eco -net_name hold_eco_out
  set new_net [$iterm getNet]
  if {$new_net eq $old_net} {
    error "insert_buffer left $name on its net"
  }
  set buffer ""
  foreach candidate [$new_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set buffer [$candidate getInst]
    }
  }
  if {$buffer eq ""} {
    error "no buffer drives $name"
  }
  lappend new_cells $buffer
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
  puts $report [format "buffer %s in front of %s (%.1f ps of hold)" [$buffer getName] $name $slack]
}
flush $report

# With nothing to buffer the input database goes on as it was read, since the fillers
# have been taken out of the one in memory.
if {[llength $new_cells] == 0} {
  file copy -force $::env(DB_IN) $build_dir/$output.odb
  puts $report "no buffer added; the input database is written unchanged"
  close $report
  puts [read [open $reports_dir/$output.txt]]
  exit
}

# legalisation: only the new buffers move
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again [dict size $touched]"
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
# The router keeps every wire that it finds and routes the nets without one. A net that
# its violations name is routed again from scratch, for at most three rounds; a pin that
# a new buffer leaves without an access point (DRT-1231) has its net routed again too.
set route_passes [expr {$level eq "llr_cluster" ? 15 : 30}]
proc hold_route {} {
  global reports_dir route_passes output
  detailed_route -output_drc $reports_dir/${output}_drc.rpt -verbose 1 -droute_end_iter $route_passes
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
set rounds 0
set violations -1
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set route_log $build_dir/logs/${output}_route$attempt.log
  if {[catch {tee -file $route_log hold_route} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set more 0
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 on $pin, which names no connected pin"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr more
      }
    }
    if {$more == 0} {
      error $message
    }
    puts $report "routing attempt $attempt stopped with DRT-1231, $more more nets routed again"
    flush $report
    continue
  }
  set drc [open $reports_dir/${output}_drc.rpt]
  set text [read $drc]
  close $drc
  set violations [regexp -all {violation type:} $text]
  puts $report "routing attempt $attempt ended with $violations violations"
  flush $report
  if {$violations == 0 || $rounds >= 3} {
    break
  }
  set more 0
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [find_net [string range $name 4 end]]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr more
    }
  }
  if {$more == 0} {
    break
  }
  incr rounds
  puts $report "round $rounds: $more nets named by violations routed again"
  flush $report
}
# A repair that the router cannot finish is not kept: the input database goes on
# unchanged, and the hold misses stay for the sign-off to report.
if {$violations != 0} {
  puts $report "routing ended with $violations violations (-1: no attempt finished); the input database is written unchanged"
  close $report
  file copy -force $::env(DB_IN) $build_dir/$output.odb
  puts [read [open $reports_dir/$output.txt]]
  exit
}
save_stage $output

# timing on the new wires
extract_database $build_dir/$output.odb $build_dir/${output}_after.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/${output}_after.spef
}
hold_figures $report after
close $report
puts [read [open $reports_dir/$output.txt]]
