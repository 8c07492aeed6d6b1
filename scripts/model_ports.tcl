foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Either the routed block, flat, with its mode's constraints as sign-off
# reads them, or the timing model alone in a wrapper with the same ports.
if { [info exists ::env(MODEL_LIB)] } {
  read_liberty $::env(MODEL_LIB)
  set netlist [open $::env(NETLIST)]
  set declarations {}
  set names {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name] } {
      lappend declarations "  [string trim $line]"
      lappend names $name
    } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
      break
    }
  }
  close $netlist
  set wrapper [open $::env(WRAPPER) w]
  puts $wrapper "module mti_model ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  mti u_block ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER)
  link_design mti_model

  # clocks, drivers, loads and derates of the written view, as the chip's
  # sign-off applies them to the model
  set view [open $::env(VIEW_SDC)]
  while { [gets $view line] >= 0 } {
    if { [regexp {^(create_clock|set_load|set_driving_cell|set_timing_derate) } $line] } {
      eval $line
    }
  }
  close $view
  set_propagated_clock [all_clocks]
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Port delays and uncertainty at zero, on each port's clock in the view, so
# that each figure is the block's own: the setup and hold constraint of an
# input against its clock port, and the latest and earliest clock to output.
set view [open $::env(VIEW_SDC)]
set port_clocks [dict create]
while { [gets $view line] >= 0 } {
  if { [regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> direction clock port] } {
    dict set port_clocks $port $clock
  }
}
close $view
set_clock_uncertainty 0 [all_clocks]
set ports [get_ports $::env(PORTS)]
foreach port $ports {
  set name [get_full_name $port]
  if { ![dict exists $port_clocks $name] } {
    puts "FAIL  $name has no delay in $::env(VIEW_SDC)"
    exit 1
  }
  set clock [get_clocks [dict get $port_clocks $name]]
  if { [get_property $port direction] == "input" } {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# a search frees the paths of the one before
set figures {}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set from_to [expr { $direction == "input" ? "-from" : "-to" }]
  set slack {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths $from_to $port -path_delay $delay] 0]
    if { $path == "" } {
      puts "FAIL  no $delay path at $name"
      exit 1
    }
    dict set slack $delay [get_property $path slack]
    if { $delay == "max" } {
      set period [get_property [get_property $path endpoint_clock] period]
    }
  }
  if { $direction == "input" } {
    lappend figures [list $name setup [expr { $period - [dict get $slack max] }]]
    lappend figures [list $name hold [expr { -[dict get $slack min] }]]
  } else {
    lappend figures [list $name clock-to-output-max [expr { $period - [dict get $slack max] }]]
    lappend figures [list $name clock-to-output-min [dict get $slack min]]
  }
}

set report [open $::env(REPORT_FILE) w]
foreach figure $figures {
  puts $report [format "%s %s %.4f" {*}$figure]
}
close $report

# the model's figures against the flat block's
if { [info exists ::env(FLAT_REPORT)] } {
  set text [open $::env(FLAT_REPORT)]
  set flat [split [string trim [read $text]] \n]
  close $text
  puts [format "%-16s %-20s %9s %9s %9s" port figure "flat (ns)" "model (ns)" "diff (ns)"]
  foreach figure $figures reference $flat {
    lassign $figure name kind value
    lassign $reference flat_name flat_kind flat_value
    if { $name != $flat_name || $kind != $flat_kind } {
      puts "FAIL  $name $kind against $flat_name $flat_kind"
      exit 1
    }
    puts [format "%-16s %-20s %9.3f %9.3f %+9.3f" $name $kind $flat_value $value [expr { $value - $flat_value }]]
  }
}
