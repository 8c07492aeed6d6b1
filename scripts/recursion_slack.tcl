foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The one-cycle loop of each range recursion, register to register. Its
# paths end at the data pins: the scan inputs of the same registers carry
# the chain from one to the next, which is no part of the loop.
set loop [get_cells u_estimate.u_smooth_*]
set data_pins [get_pins u_estimate.u_smooth_*/D]
if { ![llength $loop] || ![llength $data_pins] } {
  puts "no register or data pin matches u_estimate.u_smooth_*"
  exit 1
}

set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(CORNER), parasitics $::env(SPEF_FILE), [llength $loop] registers in u_estimate.u_smooth_*"
foreach delay {max min} {
  set paths [find_timing_paths -from $loop -to $data_pins -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1]
  if { ![llength $paths] } {
    puts "no $delay path from u_estimate.u_smooth_* to itself"
    exit 1
  }
  set slacks [lmap path $paths { get_property $path slack }]
  puts $report [format "%s: %d paths to data pins, worst slack %.3f ns" [expr { $delay == "max" ? "setup" : "hold" }] \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report

# worst path of each check, stage by stage
foreach delay {max min} {
  report_checks -from $loop -to $data_pins -path_delay $delay -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 >> $::env(REPORT_FILE)
}

set text [open $::env(REPORT_FILE)]
puts [read $text]
close $text
