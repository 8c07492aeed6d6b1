# clocks at the chip's clock pins, both from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group pclk

set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty 0.75 [get_clocks pclk]

# on-chip variation
# The block's models hold its derates in their checks, so the chip derates
# delays only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# neighbours' drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports video_*]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# block budgets
# The block's budgets count from the mean clock arrival at its registers:
# the chip's own latency to the block's clock pin (this trial's flat timing)
# and the block's insertion behind the pin (integration notes), late and
# early with the derates. The neighbours are balanced to that arrival and
# keep the budgets at these pins, so the chip wire between a pin and the
# block comes out of the block's slack.
set trial_corner slow
if { [info exists ::env(TRIAL_CORNER)] } {
  set trial_corner $::env(TRIAL_CORNER)
}
set block_insertion [dict create \
  slow {clk_core {1.604 1.451} pclk {0.684 0.619}} \
  fast {clk_core {0.719 0.651} pclk {0.290 0.262}}]
set chip_latency [dict create \
  slow {clk_core {0.106 0.096} pclk {0.127 0.115}} \
  fast {clk_core {0.043 0.039} pclk {0.051 0.046}}]
set block_arrival [dict create]
foreach corner {slow fast} {
  foreach clock {clk_core pclk} {
    lassign [dict get $block_insertion $corner $clock] insertion_late insertion_early
    lassign [dict get $chip_latency $corner $clock] latency_late latency_early
    dict set block_arrival $corner $clock \
      [list [expr {$insertion_late + $latency_late}] [expr {$insertion_early + $latency_early}]]
  }
}
lassign [dict get $block_arrival $trial_corner clk_core] core_late core_early
lassign [dict get $block_arrival $trial_corner pclk] apb_late apb_early

# a quarter of the period each way
set core_inputs [get_ports {echo_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {video_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk_core -max [expr {10.0 + $core_late}] $core_inputs
set_input_delay -clock clk_core -min [expr {0.0 + $core_early}] $core_inputs
set_output_delay -clock clk_core -max [expr {10.0 - $core_late}] $core_outputs
set_output_delay -clock clk_core -min [expr {0.0 - $core_early}] $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[0]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[0]}]
set_input_delay -clock pclk -max [expr {10.0 + $apb_late}] $apb_inputs
set_input_delay -clock pclk -min [expr {0.0 + $apb_early}] $apb_inputs
set_output_delay -clock pclk -max [expr {10.0 - $apb_late}] $apb_outputs
set_output_delay -clock pclk -min [expr {0.0 - $apb_early}] $apb_outputs

# resets, straight to the registers in test mode, a quarter of the period
set_input_delay -clock clk_core -max [expr {10.0 + $core_late}] [get_ports rst_core_n]
set_input_delay -clock clk_core -min [expr {0.0 + $core_early}] [get_ports rst_core_n]
set_input_delay -clock pclk -max [expr {10.0 + $apb_late}] [get_ports presetn]
set_input_delay -clock pclk -min [expr {0.0 + $apb_early}] [get_ports presetn]
set_false_path -hold -from [get_ports {rst_core_n presetn}]
