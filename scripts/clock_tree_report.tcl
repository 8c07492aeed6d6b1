foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(DB_FILE)] } {
  read_db $::env(DB_FILE)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted"
} elseif { [info exists ::env(GLOBAL_ROUTING)] && $::env(GLOBAL_ROUTING) == 1 } {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# latency midway between the early and the late arrival of the rising edge
proc latency { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr { ($late + $early) / 2.0 }]
}

# The cell that drives a clock net and the input it takes the clock on.
# Gates take it on CLK, buffers, inverters and delay cells on A.
proc clock_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    foreach name {CLK A} {
      set input [$cell findITerm $name]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        return [list $cell $input]
      }
    }
    return [list $cell NULL]
  }
  return {}
}

# Cells from the port to a net, and the port, remembered by net because
# the registers of one leaf share all of it. A net that ends anywhere but
# at a port gives no depth.
proc trace { net } {
  global traced
  set name [$net getName]
  if { [dict exists $traced $name] } {
    return [dict get $traced $name]
  }
  dict set traced $name {}
  if { [llength [$net getBTerms]] > 0 } {
    set result [list 0 [[lindex [$net getBTerms] 0] getName] {}]
  } else {
    set result {}
    lassign [clock_input $net] cell input
    if { $input != "" && $input != "NULL" && [kind [[$cell getMaster] getName]] != "other" } {
      set upstream [trace [$input getNet]]
      if { [llength $upstream] } {
        lassign $upstream depth port cells
        set result [list [expr { $depth + 1 }] $port [concat $cells [list [$cell getName]]]]
      }
    }
  }
  dict set traced $name $result
  return $result
}

proc slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc kind { master } {
  foreach {pattern kind} {*slgcp* gates *lgcp* gates *dly* delays *inv* inverters *buf* buffers} {
    if { [string match $pattern $master] } {
      return $kind
    }
  }
  return other
}

proc power_of { instances file } {
  report_power -instances [get_cells $instances] -format json > $file
  set text [open $file]
  set json [read $text]
  close $text
  set sums {}
  foreach field {internal switching leakage total} {
    set values [regexp -all -inline -- "\"$field\": *(\[-+0-9.eE\]+)" $json]
    set sum 0.0
    foreach {match value} $values {
      set sum [expr { $sum + $value }]
    }
    if { [llength $values] / 2 != [llength $instances] } {
      return {}
    }
    lappend sums $sum
  }
  return $sums
}

set block [ord::get_db_block]
set traced [dict create]
set failures 0
set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(CORNER), parasitics $parasitics"

# depth, insertion delay and skew at the registers
puts $report ""
puts $report [format "%-10s %-9s %6s %17s %9s %9s %9s %9s %9s" clock sinks count "depth (cells)" \
  "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" "slew (ns)"]
set trees [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  foreach group {registers macros} {
    set depths {}
    set latencies {}
    set slews {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set macro [[$inst getMaster] isBlock]
      if { ($group == "macros") != $macro } {
        continue
      }
      set path [trace [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
      if { ![llength $path] || [lindex $path 1] != $port } {
        puts $report "FAIL  [get_full_name $pin]: no way back to $port through buffers, inverters and gates"
        incr failures
        continue
      }
      lappend depths [lindex $path 0]
      foreach cell [lindex $path 2] {
        dict set trees $name $cell 1
      }
      lappend latencies [latency $pin]
      lappend slews [slew $pin]
    }
    if { ![llength $latencies] } {
      if { $group == "registers" } {
        puts $report "FAIL  $name reaches no register"
        incr failures
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $report [format "%-10s %-9s %6d %5d %5.1f %5d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $group [llength $latencies] \
      [tcl::mathfunc::min {*}$depths] [mean $depths] [tcl::mathfunc::max {*}$depths] \
      $low [mean $latencies] $high [expr { $high - $low }] [tcl::mathfunc::max {*}$slews]]
  }
}

# cells of each tree and their power at this corner
puts $report ""
puts $report "power at this corner, with the default activity (clocks at their period)"
puts $report [format "%-10s %8s %8s %8s %8s %8s %9s %11s %11s %11s" clock buffers inverters delays gates other \
  "slew (ns)" "internal" "switching" "total (mW)"]
set all_cells {}
dict for {name cells} $trees {
  set counts [dict create buffers 0 inverters 0 delays 0 gates 0 other 0]
  set worst 0.0
  foreach cell [dict keys $cells] {
    set inst [$block findInst $cell]
    dict incr counts [kind [[$inst getMaster] getName]]
    set input [expr { [$inst findITerm CLK] != "NULL" ? "CLK" : "A" }]
    set worst [expr { max($worst, [slew [get_pins $cell/$input]]) }]
  }
  set power [power_of [dict keys $cells] $::env(REPORT_FILE).json]
  if { ![llength $power] } {
    puts $report "FAIL  $name: no power for every cell of its tree"
    incr failures
    continue
  }
  lassign $power internal switching leakage total
  puts $report [format "%-10s %8d %8d %8d %8d %8d %9.3f %11.3f %11.3f %11.3f" $name {*}[dict values $counts] $worst \
    [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $total * 1e3 }]]
  lappend all_cells {*}[dict keys $cells]
}
file delete $::env(REPORT_FILE).json

# the group that the power report calls clock, for comparison
report_power -format json > $::env(REPORT_FILE).json
set text [open $::env(REPORT_FILE).json]
set json [read $text]
close $text
file delete $::env(REPORT_FILE).json
if { ![regexp {"Clock": *\{[^\}]*"total": *([-+0-9.eE]+)} $json match clock_group] } {
  puts $report "FAIL  no clock group in the power report"
  incr failures
} else {
  puts $report [format "power report, clock group: %.3f mW" [expr { $clock_group * 1e3 }]]
}

# slack after repair
puts $report ""
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold  WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report

set text [open $::env(REPORT_FILE)]
puts [read $text]
close $text
if { $failures } {
  puts "clock tree report: $failures failure(s)"
  exit 1
}
