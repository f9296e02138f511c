# run-time copy of the SDC without set_driving_cell
# write_timing_model would count the clock port's driving cell into every arc. The
# constraints also leave their drivers out when timing_model is set.
set ::timing_model 1
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
if {[file exists $::env(SDC)]} {
  set source [open $::env(SDC)]
  set copy [open $views_dir/views.sdc w]
  set command ""
  foreach line [split [read $source] \n] {
    append command $line \n
    if {[info complete $command] && ![string match {*\\} $line]} {
      if {![regexp {^\s*set_driving_cell\M} $command]} {
        puts -nonewline $copy $command
      }
      set command ""
    }
  }
  close $source
  close $copy
  set ::env(SDC) $views_dir/views.sdc
}

set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
source $::env(FLOW_LIB)/setup.tcl

if {[llength $corners] != 1} {
  error "slice views are written one corner a session"
}
# Views of a database with a clock tree time it as built, so that each arc carries the
# slice's own insertion delay. Routed views read the extracted parasitics, earlier ones
# the placement estimate.
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corners -cell_name $level $views_dir/${level}_$corners.lib
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# insertion delay
# The mean register arrival from the bare clk pin, macros left out, is the lead that the
# top's tree gives the slice pins. It is measured here on the same parasitics as the view.
if {$clock_tree} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {pin values} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [expr {[dict get $values $corners] * 1e12}]
  }
  set report [open $views_dir/insertion_$corners.txt w]
  puts $report [format "%s registers %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corners [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
  close $report
}
