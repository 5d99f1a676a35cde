# CLOCKS
# The main clock runs at 130 MHz, or at the period that a speed grade's constraints set before they read these.
if {![info exists clk_period]} {
  set clk_period 7.692
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode is off in functional operation, so both reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional operation, so every flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# SYMBOL LINK
set symbol_inputs [get_ports {sym_in_valid sym_in_i[*] sym_in_q[*]}]
set_input_delay {*}$main_clock -max 3.1 $symbol_inputs
set_input_delay {*}$main_clock -min 0.0 $symbol_inputs
set_output_delay {*}$main_clock -max 3.1 [get_ports sym_in_ready]
set_output_delay {*}$main_clock -min 0.0 [get_ports sym_in_ready]

# EQUALIZED LINK
set_input_delay {*}$main_clock -max 3.5 [get_ports eq_out_ready]
set_input_delay {*}$main_clock -min 0.0 [get_ports eq_out_ready]
set equalized_outputs [get_ports {eq_out_valid eq_out_i[*] eq_out_q[*] eq_out_dec[*] eq_out_first}]
set_output_delay {*}$main_clock -max 3.5 $equalized_outputs
set_output_delay {*}$main_clock -min 0.0 $equalized_outputs

# FEEDTHROUGH
set_input_delay {*}$main_clock -max 4.2 [get_ports {ft_in[*]}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {ft_in[*]}]
set_output_delay {*}$main_clock -max 3.8 [get_ports {ft_out[*]}]
set_output_delay {*}$main_clock -min 0.0 [get_ports {ft_out[*]}]

# REGISTER RING
set ring_inputs [get_ports {ring_sdi ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_sdo]

# SCAN PORTS
# The scan ports carry no functional data, and they get the same 40% share of the period as in shift mode.
set_input_delay {*}$main_clock -max 3.08 [get_ports {scan_in[*]}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$main_clock -max 3.08 [get_ports {scan_out[*]}]
set_output_delay {*}$main_clock -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# rst_n is asserted asynchronously and released through its own synchronizer, so only its wire delay is bounded.
set_max_delay 5.0 -from [get_ports rst_n] -ignore_clock_latency
# The synchronizer takes care of release timing, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously and released through its own synchronizer, so only its wire delay is bounded.
set_max_delay 5.0 -from [get_ports ring_rst_n] -ignore_clock_latency
# The synchronizer takes care of release timing, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Held configuration and status words cross under a synchronized request and acknowledge, so a crossing only needs to settle within one clk period.
set_max_delay $clk_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
# The receiving side samples the held word two synchronizer stages after the request, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status and readback words cross back under their own synchronized request and acknowledge, so this crossing also only needs to settle within one clk period.
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
# The receiving side samples the held word two synchronizer stages after the request, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
