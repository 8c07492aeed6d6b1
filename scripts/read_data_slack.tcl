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

# data pins of the APB read data registers
set data_pins [get_pins {u_regs.apb_prdata*/D}]
if { [llength $data_pins] != 32 } {
  puts "[llength $data_pins] read data pins match u_regs.apb_prdata*/D, not 32"
  exit 1
}

set report [open $::env(REPORT_FILE) w]
foreach delay {max min} {
  set paths [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
  if { [llength $paths] != 32 } {
    puts "[llength $paths] $delay paths to the read data pins, not 32"
    exit 1
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]]
  }]] 0]
  puts $report [format "%s %s: worst slack %.3f ns, from %s" $::env(CORNER) \
    [expr { $delay == "max" ? "setup" : "hold" }] [lindex $worst 0] [lindex $worst 1]]
}
close $report
