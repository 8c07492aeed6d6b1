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

# the one-cycle loop of each range recursion, register to register
set loop [get_cells u_estimate.u_smooth_*]
if { ![llength $loop] } {
  puts "no register matches u_estimate.u_smooth_*"
  exit 1
}

set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(CORNER), [llength $loop] registers in u_estimate.u_smooth_*"
foreach delay {max min} {
  set paths [find_timing_paths -from $loop -to $loop -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  puts $report [format "%s: %d paths, worst slack %.3f ns" [expr { $delay == "max" ? "setup" : "hold" }] \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report
report_checks -from $loop -to $loop -path_delay max -format full_clock_expanded -digits 3 >> $::env(REPORT_FILE)

set text [open $::env(REPORT_FILE)]
puts [read $text]
close $text
