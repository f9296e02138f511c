set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

# routed parasitics
# Extraction drops the router's patches from the database in memory, so the wires are
# extracted in a session of their own, and this one writes the database as it was read.
set spef $build_dir/vt_swap.spef
if {[info exists ::env(VT_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
file delete $spef
exec env VT_EXTRACT=1 [info nameofexecutable] -no_init -no_splash -exit [info script] \
  > $build_dir/logs/vt_swap_extract.log 2>@1
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

set report [open $reports_dir/vt_swap.txt w]
# Hold is read in each mode, with scan_en held at 0 and then at 1. With scan_en free, the
# timer also times scan_en itself into every flop's scan enable, a path that neither mode
# has; on slice routing run 13 that path alone read -36.4 ps, against +3.2 ps (func) and
# +4.8 ps (scan_en at 1).
proc vt_figures {report label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_func [sta::worst_slack -min]
  set hold_func_tns [sta::total_negative_slack -min]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  puts $report [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps (func), %7.1f ps (scan_en at 1)" \
    $label $setup_wns $setup_tns $hold_func $hold_func_tns $hold_shift]
  flush $report
}
vt_figures $report before

# clock network
# Flops and clock buffers stay in their threshold, so the tree keeps its arrivals. The
# network is traced from the clock port through every cell up to the register pins.
set register_masters {^(DFF|SDF|DHL|DLL)}
set clock_cells [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[$master isBlock] || [regexp $register_masters [$master getName]] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts $report "clock network cells [dict size $clock_cells]"

# threshold swaps on failing setup paths
# A cell on a failing setup path in the functional mode moves to SLVT, which has the
# same footprint and pins, so the routed wires stay as they are. A cell whose output
# has less than the hold guard at FF in either mode stays, so that no hold path gets
# faster than it can afford.
set hold_guard 20
set db [ord::get_db]
set swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set_case_analysis 0 [get_ports scan_en]
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0.0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      set odb_inst [$block findInst $name]
      if {$odb_inst eq "NULL" || [dict exists $clock_cells $name]} {
        continue
      }
      set master [$odb_inst getMaster]
      if {[$master isBlock] || [regexp $register_masters [$master getName]]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        dict set candidates $name ${stem}SL
      }
    }
  }

  unset_case_analysis [get_ports scan_en]
  set swaps {}
  dict for {name new_master} $candidates {
    set hold_ok 1
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold_guard} {
        set hold_ok 0
      }
    }
    if {$hold_ok} {
      lappend swaps $name $new_master
    }
  }
  puts $report "pass $pass: [dict size $candidates] cells on failing paths, [expr {[llength $swaps] / 2}] swapped"
  if {[llength $swaps] == 0} {
    break
  }
  foreach {name new_master} $swaps {
    set master [$db findMaster $new_master]
    if {$master eq "NULL"} {
      error "no master $new_master"
    }
    [$block findInst $name] swapMaster $master
    incr swapped
  }
}
vt_figures $report after

# SLVT share of the level's logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
puts $report [format "cells swapped %d; SLVT %d of %d cells, %.1f%%" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
puts [read [open $reports_dir/vt_swap.txt]]

save_stage 5_vt
