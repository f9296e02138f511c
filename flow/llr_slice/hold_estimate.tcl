source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

# hold at the SRAM inputs, ideal clocks, fast corner, functional mode
set_case_analysis 0 [get_ports scan_en]
set latency $::env(MACRO_CLOCK_LATENCY)
set macros [find_insts_by_master fakeram_256x128]
set clock_pins {}
set input_pins {}
foreach inst $macros {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
    }
  }
}
if {$latency != 0} {
  set_clock_latency $latency $clock_pins
}
estimate_parasitics -placement

set violations 0
set deficit 0.0
set worst 0.0
foreach pin $input_pins {
  set slack [get_property $pin slack_min]
  if {$slack < 0} {
    incr violations
    set deficit [expr {$deficit - $slack}]
    set worst [expr {min($worst, $slack)}]
  }
}

# hold buffers that the repair inserts on the SRAM inputs
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0 -max_buffer_percent 100
set inserted [expr {[llength [$block getInsts]] - $before}]

set report [open $reports_dir/hold_macro_inputs_$latency.txt w]
puts $report "macro clock latency $latency ps, ideal clocks, hold uncertainty from the SDC"
puts $report [format "  macro input pins           %6d" [llength $input_pins]]
puts $report [format "  pins with hold slack < 0   %6d" $violations]
puts $report [format "  worst hold slack           %6.1f ps" $worst]
puts $report [format "  summed hold deficit        %6.0f ps" $deficit]
puts $report [format "  hold buffers inserted      %6d" $inserted]
puts $report [format "  hold slack after repair    %6.1f ps" [worst_slack -min]]
close $report
puts [read [open $reports_dir/hold_macro_inputs_$latency.txt]]
