# error-position stage of the FEC decoder
# The decoder's registers are found by instance name, and its position registers by
# the names below within it.
set fec_pattern {*u_fec*}
set position_patterns {*fix_degree* *fix_beat* *fix_lane*}

set fec_pins {}
set position_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match $fec_pattern $name]} {
    continue
  }
  lappend fec_pins $pin
  foreach pattern $position_patterns {
    if {[string match $pattern $name]} {
      lappend position_pins $pin
      break
    }
  }
}

set report [open $reports_dir/fec_position_slack.txt w]
puts $report "registers in $fec_pattern: [llength $fec_pins] data pins"
puts $report "position registers ([join $position_patterns {, }]): [llength $position_pins] data pins"
close $report
if {[llength $fec_pins] > 0} {
  report_worst_slack -max -digits 1 >> $reports_dir/fec_position_slack.txt
  report_checks -path_delay max -scenes ss -to $fec_pins -digits 1 \
    -format end -group_path_count 5 >> $reports_dir/fec_position_slack.txt
}
if {[llength $position_pins] > 0} {
  report_checks -path_delay max -scenes ss -to $position_pins -digits 1 \
    -fields {fanout capacitance slew} >> $reports_dir/fec_position_slack.txt
}
puts [read [open $reports_dir/fec_position_slack.txt]]
