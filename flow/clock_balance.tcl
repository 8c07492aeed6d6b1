# clk_core balance on the routed block (specification, "Clock distribution")

set ::block [ord::get_db_block]
set block $::block
set ::trim_prefix clk_load_routed
source $::env(FLOW_DIR)/clock_trim.tcl

# taps of the clock step: top cell, kind, delay per pF and sinks
set ::ct_taps {}
set file [open [file join $::env(REPORTS_DIR) 4_clock_taps.rpt]]
while { [gets $file line] >= 0 } {
  set inst [$block findInst [lindex $line 0]]
  if { $inst == "NULL" } {
    utl::error FLW 972 "clock tap [lindex $line 0] is not in the routed block"
  }
  lappend ::ct_taps [list $inst [lindex $line 1] [lrange $line 3 end]]
  if { [lindex $line 2] > 0 } {
    set ::trim_sense($inst) [lindex $line 2]
  }
}
close $file
if { ![llength $::ct_taps] } {
  utl::error FLW 970 "no clock taps in 4_clock_taps.rpt"
}

proc cb_arrival { pins } {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
}

# The aim of each tap is the mean of the register taps, so that routing's
# late taps shed loads while the early ones take them.
proc cb_deficits {} {
  extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) clock_balance.spef]
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  set arrivals {}
  foreach tap $::ct_taps {
    lassign $tap inst kind pins
    set ::ct_arrival($inst) [cb_arrival $pins]
    if { $kind == "registers" } {
      lappend arrivals $::ct_arrival($inst)
    }
  }
  set aim [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set deficits {}
  foreach tap $::ct_taps {
    lassign $tap inst kind pins
    if { $kind == "registers" } {
      dict set deficits $inst [expr { $aim - $::ct_arrival($inst) }]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $deficits]
}

# Loads go in beside each early register tap and come off each late one,
# every other cell held, and only the touched nets are routed again. The
# SRAM taps keep the clock step's trims, so that their pins' edges stay
# sharp. The last round only measures.
for { set round 1 } { $round <= $::env(CLOCK_BALANCE_ROUNDS) + 1 } { incr round } {
  lassign [cb_deficits] earliest latest deficits
  set off [dict filter $deficits script {inst deficit} { expr { abs($deficit) > $::env(CLOCK_BALANCE_TRIM_NS) } }]
  utl::info FLW 971 [format "clk_core routed, round %d: taps %.3f to %.3f ns, %d off their aim" \
    $round $earliest $latest [dict size $off]]
  if { ![dict size $off] || $round > $::env(CLOCK_BALANCE_ROUNDS) } {
    break
  }

  global_route -start_incremental
  set ::trim_added {}
  set ::trim_touched {}
  trim_taps $deficits $::env(CLOCK_BALANCE_TRIM_NS) $::env(CLOCK_BALANCE_SHARE) 1
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $::trim_added $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $::trim_touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

source $::env(FLOW_DIR)/hold_eco.tcl
