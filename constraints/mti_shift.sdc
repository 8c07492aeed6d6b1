# clocks, both driven by the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty 0.75 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# shift mode: every flop takes its scan input, clock gates are held open and
# the tester drives the resets straight to the registers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports video_*]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# port budgets, a quarter of the period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

set core_inputs [get_ports {echo_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {video_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[0]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[0]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# asynchronous resets
# In test mode each reset reaches every register of its clock directly:
# bound its arrival and leave out hold, which has no meaning for an
# asynchronous assertion.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# clock crossings
# Every path between the clocks ends in the first stage of a two-stage
# synchronizer (stage1), or starts at the settings transfer register or the
# status snapshot, which the handshakes hold still while the other side
# samples them. Bound each to one core period from launch to capture, and
# leave out hold, which has no meaning between unrelated clocks.
set first_stages [get_pins *.stage1*/D]
set settings_words [get_cells u_settings_cdc.transfer*]
set status_words [get_cells u_settings_cdc.status_snapshot*]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_max_delay 10.0 -ignore_clock_latency -from $settings_words -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from $status_words -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from $settings_words -to [get_clocks clk_core]
set_false_path -hold -from $status_words -to [get_clocks pclk]
