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

# worst setup and hold slack of the paths from or to each interface's ports
set interfaces {
  echo from {echo_*}
  apb_in from {apb_p* presetn}
  video to {video_*}
  apb_out to {apb_prdata* apb_pready apb_pslverr}
}
set report [open $::env(REPORT_FILE) w]
foreach {name direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if { $direction == "from" } {
    set ports [lmap port $ports { expr { [get_property $port direction] == "input" ? $port : [continue] } }]
  }
  if { ![llength $ports] } {
    puts "no ports match $patterns"
    exit 1
  }
  foreach delay {max min} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $paths] } {
      puts "no $delay path $direction $patterns"
      exit 1
    }
    set path [lindex $paths 0]
    set port [get_full_name [get_property $path [expr { $direction == "from" ? "startpoint" : "endpoint" }]]]
    puts $report [format "%-8s %s %-5s worst slack %7.3f ns at %s" $name $::env(CORNER) \
      [expr { $delay == "max" ? "setup" : "hold" }] [get_property $path slack] $port]
  }
}
close $report
