# CLOCKS
# Both clock ports are driven from one tester source in shift mode, so the two clocks are in phase and the crossings are timed.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode bypasses both reset synchronizers for the whole test.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift on every edge in this mode, and the clock gates pass the clock while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# SCAN PORTS
set_input_delay {*}$main_clock -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$main_clock -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main_clock -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set main_inputs [get_ports {sym_in_valid sym_in_i[*] sym_in_q[*] eq_out_ready ft_in[*]}]
set_input_delay {*}$main_clock -max 20.0 $main_inputs
set_input_delay {*}$main_clock -min 0.0 $main_inputs
set main_outputs [get_ports {sym_in_ready eq_out_valid eq_out_i[*] eq_out_q[*] eq_out_dec[*] eq_out_first ft_out[*]}]
set_output_delay {*}$main_clock -max 20.0 $main_outputs
set_output_delay {*}$main_clock -min 0.0 $main_outputs
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_sdi ring_shift ring_update}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_sdi ring_shift ring_update}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_sdo]

# RESETS
# The tester drives both resets straight to the flops through the scan_mode bypass and holds them while it shifts, so only their wire delay is bounded.
set_max_delay 20.0 -from [get_ports {rst_n ring_rst_n}] -ignore_clock_latency
# The tester holds both resets for the whole shift, so they have no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
