create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate. They lie inside
# the slices, so the query is empty where the slices are read as hardened blocks.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
}

# Functional operation never shifts, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pcs receive
set pcs_in [get_ports pcs_*]
set_input_delay {*}$outside -max 311 $pcs_in
set_input_delay {*}$outside -min 0 $pcs_in

# transmit link layer
set txl_out [get_ports txl_*]
set_output_delay {*}$outside -max 400 $txl_out
set_output_delay {*}$outside -min 0 $txl_out

# uplinks
set up_in [get_ports up_credit*]
set_input_delay {*}$outside -max 578 $up_in
set_input_delay {*}$outside -min 0 $up_in
set up_out [get_ports {up_valid* up_first* up_last* up_port* up_data* up_reset}]
set_output_delay {*}$outside -max 578 $up_out
set_output_delay {*}$outside -min 0 $up_out

# reset
set_input_delay {*}$outside -max 311 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 311 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max 400 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
