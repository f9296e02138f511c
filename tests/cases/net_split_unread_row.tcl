# Bad input for the split stage's report reader (flow/lib/net_split.tcl): the slew and
# load report gets one violation row in a form that the reader does not parse. The
# reader must stop on it instead of splitting the rows it could read.
# Run by `make net-split-bad-input` on the stitched slice, with placement parasitics and
# a slew limit of 150 ps, so that the report holds thousands of rows.
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/net_split.tcl
estimate_parasitics -placement
rename report_check_types report_check_types_tool
proc report_check_types {args} {
  report_check_types_tool {*}$args
  set handle [open [lindex $args end] a]
  puts $handle "u_bad/A 150.00 (VIOLATED)"
  close $handle
}
if {[catch {split_violators 150 $reports_dir/net_split_bad_input.txt} message]} {
  puts "net-split-bad-input: rejected as it should be: $message"
} else {
  puts "net-split-bad-input: FAIL, the unread row was accepted"
  exit 1
}
