source /opt/signoff/sdc.tcl

set period 40.0

# clk_core at the shift rate
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the top holds scan_en high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# scan ports
set shift_budget 10.0
set_input_delay {*}$outside -max $shift_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $shift_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# other ports
# the top holds them still during shift. they take the scan ports' budget
# so that no path through them is left open.
set other_inputs [get_ports {rst_n hit_valid hit_data accept_enable count_slice drain_start drain_slice drain_ready release_pages cfg_write cfg_addr cfg_wdata}]
set other_outputs [get_ports {hit_ready flush_done below_reserve hit_accept hit_discard_count count_value drain_data drain_valid drain_half drain_last cfg_rdata}]
set_input_delay {*}$outside -max $shift_budget $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max $shift_budget $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs
