# openroad -exit constraints/measure_wire.tcl, with OUT (a folder), LAYER, BUFFER, SPACING_UM and LENGTH_UM set.

set out $::env(OUT)
set layer $::env(LAYER)
set buffer $::env(BUFFER)
set spacing $::env(SPACING_UM)
set length $::env(LENGTH_UM)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

foreach group {INVBUF SIMPLE SEQ} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# station flop with its driver beside it, repeaters every SPACING_UM, receiving flop at LENGTH_UM
set stages [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
set netlist $out/wire.v
set file [open $netlist w]
puts $file "module wire_test (input clk, input d, output q);"
puts $file "  wire q0;"
puts $file "  wire n0;"
for {set i 1} {$i <= $stages} {incr i} { puts $file "  wire n$i;" }
puts $file "  DFFHQNx2_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .QN(q0));"
puts $file "  $buffer u_driver (.A(q0), .Y(n0));"
for {set i 1} {$i <= $stages} {incr i} {
  puts $file "  $buffer u_rep$i (.A(n[expr {$i - 1}]), .Y(n$i));"
}
puts $file "  DFFHQNx2_ASAP7_75t_L u_capture (.CLK(clk), .D(n$stages), .QN(q));"
puts $file "endmodule"
close $file

read_verilog $netlist
link_design wire_test
initialize_floorplan -die_area [list 0 0 [expr {$length + 20}] 10] \
  -core_area [list 5 2 [expr {$length + 15}] 8] -site asap7sc7p5t

set block [ord::get_db_block]
set row_y 2.16
proc place {name x} {
  global block row_y
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu [expr {5 + $x}]] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus PLACED
}
place u_launch 0
place u_driver 1
for {set i 1} {$i <= $stages} {incr i} { place u_rep$i [expr {$i * double($length) / ($stages + 1)}] }
place u_capture $length

create_clock -name clk -period 889 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
source $platform/setRC.tcl
set_wire_rc -signal -layer $layer
estimate_parasitics -placement

set path [lindex [find_timing_paths -path_delay max -to [get_pins u_capture/D]] 0]
set arrival [sta::time_sta_ui [$path data_arrival_time]]
set setup [expr {889 - [sta::time_sta_ui [$path data_required_time]]}]
set clock_to_q 0
foreach property {arrival_max_rise arrival_max_fall} {
  set clock_to_q [expr {max($clock_to_q, [get_property [get_pins u_driver/A] $property])}]
}
set result [format "%s %s every %s um, %s um (%d repeaters): clock to q %.1f ps, wire %.1f ps, setup %.1f ps" \
  $layer $buffer $spacing $length $stages $clock_to_q [expr {$arrival - $clock_to_q}] $setup]
puts $result
set file [open $out/result.txt a]
puts $file $result
close $file
report_checks -to [get_pins u_capture/D] -fields {slew cap input_pins} -digits 1 > $out/path_${layer}_${buffer}_${spacing}_${length}.rpt
