create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# This mode covers the shift cycles only, so scan_en is held at 1. Capture cycles run at
# the functional clock and are covered by the func mode.
set_case_analysis 1 [get_ports scan_en]

# write_timing_model counts the clock port's driving cell into every arc, so a session that
# writes the slice's views sets timing_model to 1 and leaves the drivers out.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports, from and to the cluster's own scan pins
# The cluster gives its scan pins 3000 ps, and the top's wire to a slice adds up to 300 ps.
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 3600 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max 3600 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# every other port, from and to a register of the top
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in*}]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [delete_from_list [all_outputs] $scan_out]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
