create_clock -name clk -period 889 [get_ports clk]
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

# Functional operation never shifts, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

# write_timing_model counts the clock port's driving cell into every arc, so a session that
# writes the slice's views sets timing_model to 1 and leaves the drivers out.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# rx from the RX station
set rx_in [get_ports rx_*]
set_input_delay {*}$outside -max 510 $rx_in
set_input_delay {*}$outside -min 0 $rx_in

# txl to the NAK/ACK station
set txl_out [get_ports txl_*]
set_output_delay {*}$outside -max 440 $txl_out
set_output_delay {*}$outside -min 0 $txl_out

# egress to the landing buffer
set eg_out [get_ports {eg_valid eg_first eg_last eg_cfg eg_uplinks* eg_data*}]
set_output_delay {*}$outside -max 490 $eg_out
set_output_delay {*}$outside -min 0 $eg_out
set_input_delay {*}$outside -max 530 [get_ports eg_credit]
set_input_delay {*}$outside -min 0 [get_ports eg_credit]

# configuration through the spine station
set cfg_in [get_ports cfg_req_*]
set_input_delay {*}$outside -max 250 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set cfg_out [get_ports cfg_rsp_*]
set_output_delay {*}$outside -max 210 $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# reset from the spine
set_input_delay {*}$outside -max 490 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan from and to the cluster pins
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 630 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max 720 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
