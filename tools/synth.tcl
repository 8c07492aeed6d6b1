# tools/tools.mk passes the settings through the environment, so that the
# file list follows design.json

set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

# libraries, slow corner, macros last
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops. Delay cells are left to hold repair, and latches, three-state
# drivers and the plain clock gate have no place in this design.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}

# sources
foreach dir $::env(SYNTH_INCLUDE) {
  read_rtl -include $dir
}
if {$::env(CORDIC_STAGES) ne ""} {
  read_rtl -parameter CORDIC_STAGES=$::env(CORDIC_STAGES)
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# settings
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Enables of three to six bits become latch gates of the kit's scan type.
# Six bits leave two of the kit's fanout of eight for the trims of the
# buffer that drives them in the clk_core tree.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 3 -max_bits 6 -except {u_sweep_ctrl.history* u_sweep_ctrl.take_unaveraged u_sweep_ctrl.first_sweep u_sweep_ctrl.status_sweeps*}

# constraints
# The late cell derate is raised from the sign-off's 5% to 10%, which leaves
# room for what placement and repair lose, for about 0.1% of area.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_timing_derate -late 1.10 -cell_delay

# build
synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints

# reports, at the sign-off derate
set_timing_derate -late 1.05 -cell_delay
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/usage.rpt
report_check_types > $out/design_rules.rpt

set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 macros 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[string match sg13g2_*df* $kind]} {
    dict incr counts flops
  } elseif {[string match sg13g2_*gcp* $kind]} {
    dict incr counts clock_gates
  }
  if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $kind]} {
    dict incr counts logic
  }
}
set report [open $out/cells.rpt w]
puts $report [format "%-36s %10s" figure value]
puts $report [format "%-36s %10d" "cells" [dict get $counts cells]]
puts $report [format "%-36s %10d" "cells without buffers and ties" [expr {[dict get $counts logic] + [dict get $counts macros]}]]
puts $report [format "%-36s %10d" "flops" [dict get $counts flops]]
puts $report [format "%-36s %10d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-36s %10d" "macros" [dict get $counts macros]]
puts $report [format "%-36s %10.1f" "standard cell area (um2)" [dict get $counts area]]
puts $report [format "%-36s %10.1f" "macro area (um2)" [dict get $counts macro_area]]
puts $report [format "%-36s %10.3f" "worst slack, fan-out wires (ns)" [worst_slack -max]]
close $report
