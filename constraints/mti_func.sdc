# clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty 0.75 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Sign-off holds scan_en and test_mode low in this mode. The flow sets
# SCAN_INPUTS_FREE to leave them free, so that the shift paths get hold
# repair, and then times them against each clock but not across.
if {[info exists ::env(SCAN_INPUTS_FREE)] && $::env(SCAN_INPUTS_FREE)} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay -clock clk_core -max 2.5 $test_inputs
  set_input_delay -clock clk_core -min 0.0 $test_inputs
  set_input_delay -clock pclk -max 6.25 -add_delay $test_inputs
  set_input_delay -clock pclk -min 0.0 -add_delay $test_inputs
  # static pins, set before the clocks start, so no crossing path is real
  set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through $test_inputs -to [get_clocks clk_core]
} elseif {[info exists ::env(SYNTH_CONSTRAINTS)] && $::env(SYNTH_CONSTRAINTS)} {
  # synthesis: test_mode timed as a static input (see the resets below)
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay -clock clk_core 0.0 [get_ports test_mode]
} else {
  # functional mode: no shift, resets through their synchronizers
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports video_*]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# echo in
set_input_delay {*}$core -max 4.0 [get_ports echo_*]
set_input_delay {*}$core -min 0.0 [get_ports echo_*]

# video out
set_output_delay {*}$core -max 5.0 [get_ports video_*]
set_output_delay {*}$core -min 0.0 [get_ports video_*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan chains, chain 0 on pclk
set_input_delay {*}$apb -max 6.25 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 6.25 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[0]}]

set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# asynchronous resets
# Each reset enters a two-stage synchronizer: bound its arrival to one core
# period and leave out hold, which has no meaning for an asynchronous
# assertion.
# Synthesis sets SYNTH_CONSTRAINTS and times both pins, and test_mode, as
# inputs at the start of their clock's cycle instead. Every register's clear
# passes its synchronizer's test bypass, and synthesis turns no enable into
# a clock gate behind a clear that an untimed pin or a path exception
# reaches. In that form no exception names the held words below, so
# synthesis may gate their enables as it gates any other register's (the
# status snapshot gets gates). Synthesis times no hold, and layout and
# sign-off read the constraints without the variable.
if {[info exists ::env(SYNTH_CONSTRAINTS)] && $::env(SYNTH_CONSTRAINTS)} {
  set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
  set_input_delay -clock pclk 0.0 [get_ports presetn]
} else {
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
}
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
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
# synthesis times the held words as plain paths between the clocks
if {!([info exists ::env(SYNTH_CONSTRAINTS)] && $::env(SYNTH_CONSTRAINTS))} {
  set_max_delay 10.0 -ignore_clock_latency -from $settings_words -to [get_clocks clk_core]
  set_max_delay 10.0 -ignore_clock_latency -from $status_words -to [get_clocks pclk]
  set_false_path -hold -from $settings_words -to [get_clocks clk_core]
  set_false_path -hold -from $status_words -to [get_clocks pclk]
}
