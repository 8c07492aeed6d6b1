# clk_core balance on the routed block (specification, "Clock distribution")

set ::block [ord::get_db_block]
set block $::block

# taps of the clock step: top cell, kind and sinks
set taps {}
set file [open [file join $::env(REPORTS_DIR) 4_clock_taps.rpt]]
while { [gets $file line] >= 0 } {
  lappend taps [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
}
close $file
if { ![llength $taps] } {
  utl::error FLW 970 "no clock taps in 4_clock_taps.rpt"
}

proc cb_arrival { pins } {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
}

# the aim of each tap, from the latest registers' tap
proc cb_deficits { taps } {
  extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) clock_balance.spef]
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  set latest 0
  foreach tap $taps {
    lassign $tap top kind pins
    set arrival($top) [cb_arrival $pins]
    if { $kind == "registers" } {
      set latest [expr { max($latest, $arrival($top)) }]
    }
  }
  set deficits {}
  foreach tap $taps {
    lassign $tap top kind pins
    set aim [expr { $kind == "registers" ? $latest : $latest - $::env(CLOCK_MACRO_OFFSET) }]
    dict set deficits $top [expr { $aim - $arrival($top) }]
  }
  return [list $latest $deficits]
}

# the first pad ahead of a tap's top cell, or the top cell itself
proc cb_head { top } {
  set inst [$::block findInst $top]
  while { 1 } {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match clk_pad_* [$driver getName]] } {
      return $inst
    }
    set inst $driver
  }
}

# Pads go in by whole pad delays below the deficit, a first pad at a top
# cell counted at CLOCK_PAD_FIRST_NS, so that no tap passes its aim. A tap
# early by less than one pad stays so. The last round only measures.
set count 0
for { set round 1 } { $round <= $::env(CLOCK_BALANCE_ROUNDS) + 1 } { incr round } {
  lassign [cb_deficits $taps] latest deficits
  set early [dict filter $deficits script {top deficit} { expr { $deficit > $::env(CLOCK_TRIM_NS) } }]
  set spread [tcl::mathfunc::max {*}[lmap deficit [dict values $deficits] { expr { abs($deficit) } }]]
  utl::info FLW 971 [format "clk_core routed, round %d: latest tap %.3f ns, taps within %.3f ns of their aim, %d early" \
    $round $latest $spread [dict size $early]]
  if { ![dict size $early] || $round > $::env(CLOCK_BALANCE_ROUNDS) } {
    break
  }

  global_route -start_incremental
  set added {}
  set touched {}
  dict for {top deficit} $early {
    set head [cb_head $top]
    if { [$head getName] == $top } {
      set pads [expr { $deficit < $::env(CLOCK_PAD_FIRST_NS) ? 0 :
        1 + int(($deficit - $::env(CLOCK_PAD_FIRST_NS)) / $::env(CLOCK_PAD_NS)) }]
    } else {
      set pads [expr { int($deficit / $::env(CLOCK_PAD_NS)) }]
    }
    if { !$pads } {
      continue
    }
    set input [$head findITerm A]
    set net [$input getNet]
    lappend touched $net
    lassign [$head getLocation] x y
    for { set pad 0 } { $pad < $pads } { incr pad } {
      set name [format "clk_pad_routed_%d" [incr count]]
      set pad_cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)] $name]
      $pad_cell setLocation $x $y
      $pad_cell setPlacementStatus PLACED
      set out [odb::dbNet_create $block "${name}_clk"]
      $out setSigType CLOCK
      [$pad_cell findITerm A] connect $net
      [$pad_cell findITerm X] connect $out
      set net $out
      lappend added $pad_cell
    }
    $head setDoNotTouch 0
    $input disconnect
    $input connect $net
    $head setDoNotTouch 1
  }

  # the new pads into free sites, every other cell held
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach cell $added {
    $cell setDoNotTouch 1
  }
  global_connect
  foreach net $touched {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
