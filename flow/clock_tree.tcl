# clk_core tree (specification, "Clock distribution")

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set ::ct_trunk_cell $::env(CLOCK_TRUNK_CELL)
set ::ct_node_cell $::env(CLOCK_NODE_CELL)
set ::ct_rib_cell $::env(CLOCK_RIB_CELL)
set ::ct_branch_cell $::env(CLOCK_BRANCH_CELL)
set ::ct_invert_cell $::env(CLOCK_INVERT_CELL)
set ::ct_tap_buffer $::env(CLOCK_TAP_BUFFER)
set ::ct_pad_cell $::env(CLOCK_PAD_CELL)
set ::ct_repeat [expr { $::env(CLOCK_REPEATER_UM) * $dbu }]
set ::ct_tap_sinks $::env(CLOCK_TAP_SINKS)
set ::ct_leaf_fanout $::env(CLOCK_LEAF_FANOUT)
set ::ct_leaf_cells $::env(CLOCK_LEAF_CELLS)
set ::ct_node_fanout $::env(CLOCK_NODE_FANOUT)
set ::ct_root_cell $::env(CLOCK_ROOT_CELL)
set ::ct_gate_driver $::env(CLOCK_GATE_DRIVER)
set ::ct_tap_span [expr { $::env(CLOCK_TAP_SPAN_UM) * $dbu }]
set ::ct_count 0
set ::ct_taps {}
set ::ct_ruled {}
set ::ct_block $block

# placement helpers
proc ct_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 960 "no cell $name"
  }
  return $master
}

proc ct_inverting { inst } {
  return [string match *_inv_* [[$inst getMaster] getName]]
}

# a new clock cell at x, y (dbu) on in_net, driving a new net
proc ct_cell { master_name prefix x y in_net } {
  set name [format "%s_%d" $prefix [incr ::ct_count]]
  set inst [odb::dbInst_create $::ct_block [ct_master $master_name] $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::ct_block "${name}_clk"]
  $out setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      $iterm connect $in_net
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      $iterm connect $out
    }
  }
  set ::ct_inverted($out) [expr { $::ct_inverted($in_net) ^ [ct_inverting $inst] }]
  if { $prefix != "clk_pad" } {
    lappend ::ct_ruled $out
  }
  return $out
}

proc ct_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# repeaters from a net's driver to x, y, first along x, then along y
proc ct_repeat_to { net x y prefix } {
  lassign [ct_driver_xy $net] x0 y0
  set legs [list [list $x0 $y0 $x $y0] [list $x $y0 $x $y]]
  foreach leg $legs {
    lassign $leg ax ay bx by
    set length [expr { abs($bx - $ax) + abs($by - $ay) }]
    set steps [expr { int($length / $::ct_repeat) }]
    for { set step 1 } { $step <= $steps } { incr step } {
      set share [expr { double($step) * $::ct_repeat / $length }]
      set net [ct_cell $::ct_trunk_cell $prefix [expr { $ax + $share * ($bx - $ax) }] \
        [expr { $ay + $share * ($by - $ay) }] $net]
    }
  }
  return $net
}

proc ct_sink_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ct_centroid { sinks } {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [ct_sink_xy $sink] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { $sx / [llength $sinks] }] [expr { $sy / [llength $sinks] }]]
}

proc ct_span { sinks } {
  set xs [lmap sink $sinks { lindex [ct_sink_xy $sink] 0 }]
  set ys [lmap sink $sinks { lindex [ct_sink_xy $sink] 1 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list $dx $dy]
}

# A tap is the top of a leaf cluster, on the net that reaches the sinks'
# part of the tree.
proc ct_tap { net sinks prefix { own 0 } } {
  set pins [lmap sink $sinks { format "%s/%s" [[$sink getInst] getName] [[$sink getMTerm] getName] }]
  set top [ct_cluster $net $sinks $prefix]
  set ::ct_tap_pins($top) $pins
  lappend ::ct_taps $top
  return $top
}

# Leaf clusters, built bottom up: the sinks in groups of at most
# CLOCK_LEAF_FANOUT by halving, a leaf inverter at each group's centroid,
# the leaves again in groups under inverters of the next level, and so on
# up to one cell, which the tap net drives.
proc ct_groups { items fanout } {
  if { [llength $items] <= $fanout } {
    return [list $items]
  }
  set groups {}
  foreach half [ct_halves $items] {
    lappend groups {*}[ct_groups $half $fanout]
  }
  return $groups
}

proc ct_cluster { net sinks prefix } {
  set level 0
  set items $sinks
  while { 1 } {
    set cell [lindex $::ct_leaf_cells [expr { min($level, [llength $::ct_leaf_cells] - 1) }]]
    set groups [ct_groups $items $::ct_leaf_fanout]
    incr level
    # the top cell is a buffer where the levels would leave the sinks inverted
    if { [llength $groups] == 1 && ($::ct_inverted($net) ^ ($level % 2)) } {
      set cell $::ct_tap_buffer
    }
    set drivers {}
    foreach group $groups {
      lassign [ct_centroid $group] x y
      set name [format "%s_%d" $prefix [incr ::ct_count]]
      set inst [odb::dbInst_create $::ct_block [ct_master $cell] $name]
      $inst setLocation [expr { int($x) }] [expr { int($y) }]
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $::ct_block "${name}_clk"]
      $out setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] == "SIGNAL" && [[$iterm getMTerm] getIoType] == "OUTPUT" } {
          $iterm connect $out
        }
      }
      foreach item $group {
        $item disconnect
        $item connect $out
      }
      lappend drivers [$inst findITerm A]
    }
    set items $drivers
    if { [llength $drivers] == 1 } {
      break
    }
  }
  set top [lindex $items 0]
  $top connect $net
  return [$top getInst]
}

# halves at the median of the longer side
proc ct_halves { sinks } {
  lassign [ct_span $sinks] dx dy
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -command [list ct_compare $axis] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# a tree over the sinks: each node drives the nodes of its quarters (or
# halves), placed at their centroids, down to the taps
proc ct_fits { sinks } {
  lassign [ct_span $sinks] dx dy
  return [expr { [llength $sinks] <= $::ct_tap_sinks && $dx <= $::ct_tap_span && $dy <= $::ct_tap_span }]
}

proc ct_tree { net sinks prefix { own 0 } } {
  if { [ct_fits $sinks] } {
    return [ct_tap $net $sinks $prefix $own]
  }
  set parts [list $sinks]
  for { set split 1 } { $split < $::ct_node_fanout } { set split [expr { $split * 2 }] } {
    set next {}
    foreach part $parts {
      if { ![ct_fits $part] } {
        lappend next {*}[ct_halves $part]
      } else {
        lappend next $part
      }
    }
    set parts $next
  }
  foreach part $parts {
    lassign [ct_centroid $part] x y
    set branch [ct_repeat_to $net $x $y $prefix]
    set node [ct_cell $::ct_node_cell $prefix $x $y $branch]
    ct_tree $node $part $prefix 1
  }
}

proc ct_compare { axis a b } {
  set va [lindex [ct_sink_xy $a] $axis]
  set vb [lindex [ct_sink_xy $b] $axis]
  return [expr { $va < $vb ? -1 : ($va > $vb ? 1 : 0) }]
}

# each tap's registers and the pin ahead of its branch, for the balance
proc ct_note_tap { tap branch_pin } {
  set ::ct_tap_branch($tap) $branch_pin
}

# clock gates and sinks of clk_core, by query
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set root_net [[$block findBTerm $clock_port] getNet]
set ::ct_inverted($root_net) 0
set gates {}
set free {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [$inst findITerm GCLK] != "NULL" } {
    lappend gates $inst
  } else {
    lappend free $iterm
  }
}

proc ct_gate_sinks { gate kind } {
  set registers {}
  set macros {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [expr { $kind == "registers" ? $registers : $macros }]
}

# The trunk ends at the gate whose registers lie farthest from the pin.
lassign [ct_driver_xy $root_net] pin_x pin_y
set far_gate ""
set far 0
foreach gate $gates {
  lassign [ct_centroid [ct_gate_sinks $gate registers]] x y
  set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  if { $distance > $far } {
    set far $distance
    set far_gate $gate
  }
}

# repeaters along a straight leg, each net remembered with its driver's place
proc ct_leg { net x y prefix } {
  lassign [ct_driver_xy $net] x0 y0
  set length [expr { abs($x - $x0) + abs($y - $y0) }]
  set steps [expr { int(ceil(double($length) / $::ct_repeat)) }]
  for { set step 1 } { $step <= $steps } { incr step } {
    set share [expr { double($step) / $steps }]
    set net [ct_cell $::ct_trunk_cell $prefix [expr { $x0 + $share * ($x - $x0) }] \
      [expr { $y0 + $share * ($y - $y0) }] $net]
    lappend ::ct_trunk $net
  }
  return $net
}

# root at the pin, then the trunk east along the pin's line to the far gate
foreach iterm [concat $free [lmap gate $gates { $gate findITerm CLK }]] {
  $iterm disconnect
}
set core [$block getCoreArea]
set trunk_y $pin_y
set root [ct_cell $::ct_root_cell clk_root [$core xMin] $pin_y $root_net]
set ::ct_trunk [list $root]

# the trunk's net whose driver lies nearest to x, y, of those that drive
# fewer pins than the kit's fanout limit of 8
proc ct_nearest { x y } {
  set best ""
  set best_distance 1e18
  foreach net $::ct_trunk {
    if { [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]] >= 8 } {
      continue
    }
    lassign [ct_driver_xy $net] nx ny
    set distance [expr { abs($nx - $x) + abs($ny - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 963 "no trunk net with room for a branch"
  }
  return $best
}

# a net that arrives true to the clock at x, y
proc ct_true { net x y prefix } {
  if { $::ct_inverted($net) } {
    set net [ct_cell $::ct_invert_cell $prefix $x $y $net]
  }
  return $net
}

# the SRAM clock pins, each on a tap of its own
proc ct_macro_tap { net pin prefix } {
  lassign [ct_sink_xy $pin] x y
  set net [ct_repeat_to $net $x $y $prefix]
  set tap [ct_tap $net [list $pin] $prefix]
  lappend ::ct_macro_taps $tap
  return $tap
}
set ::ct_macro_taps {}

# Behind the far gate, a spine of repeaters runs east along the trunk's
# line, one for each column of sinks, and each column's northern and
# southern sinks hang on a rib buffer at its repeater. An SRAM pin hangs on
# a rib of the column that holds it.
proc ct_fishbone { net registers macros prefix trunk_y } {
  set xs [lmap sink $registers { lindex [ct_sink_xy $sink] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [expr { max(1, int(ceil(double($x1 - $x0) / $::ct_repeat))) }]
  set width [expr { ($x1 - $x0) / $columns }]
  for { set column 0 } { $column < $columns } { incr column } {
    set cx [expr { $x0 + ($column + 0.5) * $width }]
    set net [ct_cell $::ct_trunk_cell $prefix $cx $trunk_y $net]
    set north {}
    set south {}
    foreach sink $registers {
      lassign [ct_sink_xy $sink] x y
      set index [expr { min($columns - 1, int(($x - $x0) / $width)) }]
      if { $index != $column } {
        continue
      }
      if { $y >= $trunk_y } {
        lappend north $sink
      } else {
        lappend south $sink
      }
    }
    foreach part [list $north $south] {
      if { ![llength $part] } {
        continue
      }
      lassign [ct_centroid $part] px py
      set rib [ct_cell $::ct_rib_cell $prefix $cx $trunk_y $net]
      ct_tree [ct_repeat_to $rib $cx $py $prefix] $part $prefix 1
    }
    foreach pin $macros {
      lassign [ct_sink_xy $pin] x y
      if { min($columns - 1, max(0, int(($x - $x0) / $width))) == $column } {
        ct_macro_tap [ct_cell $::ct_rib_cell $prefix $cx $trunk_y $net] $pin $prefix
      }
    }
  }
}

# The trunk runs from the root on the pin's line to the far gate's first
# column's centre, the hub. The other gates and the free registers branch off at the
# hub, so that their taps carry about as much wire as the far gate's, and
# their delay follows the wire from corner to corner as the far taps' does.
foreach iterm [concat $free [lmap gate $gates { $gate findITerm CLK }]] {
  $iterm disconnect
}
set far_xs [lmap sink [ct_gate_sinks $far_gate registers] { lindex [ct_sink_xy $sink] 0 }]
set far_x0 [tcl::mathfunc::min {*}$far_xs]
set far_columns [expr { max(1, int(ceil(double([tcl::mathfunc::max {*}$far_xs] - $far_x0) / $::ct_repeat))) }]
set far_x [expr { $far_x0 + ([tcl::mathfunc::max {*}$far_xs] - $far_x0) / (2.0 * $far_columns) }]
set trunk_end [ct_leg $root $far_x $trunk_y clk_trunk]
set ::ct_hub [list $far_x $trunk_y]

proc ct_branch { x y prefix } {
  set trunk [ct_nearest {*}$::ct_hub]
  lassign [ct_driver_xy $trunk] tx ty
  set net [ct_cell $::ct_branch_cell $prefix $tx $ty $trunk]
  return [ct_true [ct_repeat_to $net $x $y $prefix] $x $y $prefix]
}

foreach gate $gates {
  set registers [ct_gate_sinks $gate registers]
  set macros [ct_gate_sinks $gate macros]
  set gclk [[$gate findITerm GCLK] getNet]
  foreach iterm [concat $registers $macros] {
    $iterm disconnect
  }
  set prefix "clk_[string map {. _} [lindex [split [$gate getName] .] end-1]]"
  set first [llength $::ct_taps]
  set ::ct_inverted($gclk) 0
  if { $gate == $far_gate } {
    set x $far_x
    set y $trunk_y
    set feed [ct_true $trunk_end $x $y clk_trunk]
    set node [ct_cell [lindex $::ct_gate_driver 0] $prefix $x $y $gclk]
    ct_fishbone $node $registers $macros $prefix $trunk_y
  } else {
    lassign [ct_centroid $registers] x y
    set feed [ct_branch $x $y $prefix]
    set node $gclk
    foreach cell $::ct_gate_driver {
      set node [ct_cell $cell $prefix $x $y $node]
    }
    ct_tree $node $registers $prefix [expr { ![llength $macros] }]
    foreach pin $macros {
      ct_macro_tap $node $pin $prefix
    }
  }
  $gate setLocation [expr { int($x) }] [expr { int($y) }]
  [$gate findITerm CLK] connect $feed
  foreach tap [lrange $::ct_taps $first end] {
    ct_note_tap $tap [$gate findITerm CLK]
  }
}

# the free registers in clusters, each on a branch from the hub
proc ct_clusters { sinks } {
  if { [ct_fits $sinks] } {
    return [list $sinks]
  }
  set clusters {}
  foreach half [ct_halves $sinks] {
    lappend clusters {*}[ct_clusters $half]
  }
  return $clusters
}
foreach cluster [ct_clusters $free] {
  lassign [ct_centroid $cluster] x y
  set feed [ct_branch $x $y clk_free]
  set first [llength $::ct_taps]
  ct_tree $feed $cluster clk_free 1
  foreach tap [lrange $::ct_taps $first end] {
    ct_note_tap $tap ""
  }
}
utl::info FLW 961 "clk_core: [llength $gates] gates, [llength $::ct_taps] taps, [llength $::ct_macro_taps] of them at SRAMs"

# The nets above the leaf clusters take twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::ct_ruled {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Balance. The tap whose registers arrive last at the slow corner sets the
# insertion delay. A branch whose taps all arrive early by more than a pad
# cell's delay is delayed ahead of its gate or branch pin first, and then
# each tap ahead of its top cell; an SRAM tap aims CLOCK_MACRO_OFFSET
# earlier than the registers. Pads are buffers beside the pin they delay.
proc ct_pad { iterm count } {
  set net [$iterm getNet]
  if { ![info exists ::ct_inverted($net)] } {
    set ::ct_inverted($net) 0
  }
  lassign [ct_sink_xy $iterm] x y
  for { set pad 0 } { $pad < $count } { incr pad } {
    set net [ct_cell $::ct_pad_cell clk_pad $x $y $net]
  }
  $iterm disconnect
  $iterm connect $net
}

proc ct_arrival { tap } {
  set arrivals [lmap pin $::ct_tap_pins($tap) { get_property [get_pins $pin] arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
}

proc ct_deficits {} {
  estimate_parasitics -placement
  set latest 0
  foreach tap $::ct_taps {
    set arrival($tap) [ct_arrival $tap]
    if { [lsearch -exact $::ct_macro_taps $tap] < 0 } {
      set latest [expr { max($latest, $arrival($tap)) }]
    }
  }
  set deficits {}
  foreach tap $::ct_taps {
    set target $latest
    if { [lsearch -exact $::ct_macro_taps $tap] >= 0 } {
      set target [expr { $latest - $::env(CLOCK_MACRO_OFFSET) }]
    }
    dict set deficits $tap [expr { $target - $arrival($tap) }]
  }
  return [list $latest $deficits]
}

set_propagated_clock [get_clocks clk_core]
set unit $::env(CLOCK_PAD_NS)
lassign [ct_deficits] latest deficits
set branches [dict create]
dict for {tap deficit} $deficits {
  dict lappend branches $::ct_tap_branch($tap) $tap
}
set padded {}
dict for {pin taps} $branches {
  if { $pin == "" } {
    continue
  }
  set count [expr { int([tcl::mathfunc::min {*}[lmap tap $taps { dict get $deficits $tap }]] / $unit) }]
  if { $count > 0 } {
    ct_pad $pin $count
    lappend padded [list [lindex $taps 0] $count [dict get $deficits [lindex $taps 0]]]
  }
}

# the pad delay as the padded branches show it
lassign [ct_deficits] latest deficits
if { [llength $padded] } {
  set unit [expr { [tcl::mathop::+ {*}[lmap entry $padded {
    lassign $entry tap count before
    expr { ($before - [dict get $deficits $tap]) / $count }
  }]] / [llength $padded] }]
}

# A tap's first pad drives its top cell, so its delay follows that cell's
# input and is measured before the rest of the pads go in ahead of it.
# Later rounds pad by whole pad delays below the deficit, so that no tap
# overshoots the aim; the routed block's balance finishes the rest
# (flow/clock_balance.tcl).
foreach round {first floor floor} {
  dict for {tap deficit} $deficits {
    if { $round == "first" } {
      if { $deficit > 0.75 * $::env(CLOCK_PAD_FIRST_NS) } {
        ct_pad [$tap findITerm A] 1
        foreach iterm [[[$tap findITerm A] getNet] getITerms] {
          if { [$iterm isOutputSignal] } {
            set ::ct_pad_head($tap) [$iterm getInst]
          }
        }
      }
      continue
    }
    set count [expr { int([tcl::mathfunc::$round [expr { $deficit / $unit }]]) }]
    if { $count > 0 } {
      if { [info exists ::ct_pad_head($tap)] } {
        ct_pad [$::ct_pad_head($tap) findITerm A] $count
      } else {
        ct_pad [$tap findITerm A] $count
      }
    }
  }
  lassign [ct_deficits] latest deficits
}
set spread [lmap deficit [dict values $deficits] { expr { abs($deficit) } }]
utl::info FLW 962 [format "clk_core balanced at %.3f ns at the slow corner, pads of %.3f ns, taps within %.3f ns of their aim" \
  $latest $unit [tcl::mathfunc::max {*}$spread]]

# each tap's top cell and its sinks, for the clock report
set taps [open [file join $::env(REPORTS_DIR) 4_clock_taps.rpt] w]
foreach tap $::ct_taps {
  puts $taps "[$tap getName] [expr { [lsearch -exact $::ct_macro_taps $tap] < 0 ? {registers} : {macro} }] $::ct_tap_pins($tap)"
}
close $taps

