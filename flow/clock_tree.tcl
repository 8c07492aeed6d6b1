# clk_core tree (specification, "Clock distribution")

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::ct_dbu $dbu
set ::ct_block $block
set ::ct_repeat [expr { $::env(CLOCK_REPEATER_UM) * $dbu }]
set ::ct_level_cells $::env(CLOCK_LEVEL_CELLS)
set ::ct_levels [llength $::ct_level_cells]
set ::ct_count 0
set ::ct_ruled {}
set ::ct_cells {}
set ::ct_taps {}
set ::ct_macro_taps {}
set ::ct_dummies 0
set ::ct_gate_taps {}

proc ct_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 960 "no cell $name"
  }
  return $master
}

# a new clock cell at x, y (dbu) on in_net; its output gets a new net unless
# the cell is a load
proc ct_cell { master_name prefix x y in_net { load 0 } } {
  set name [format "%s_%d" $prefix [incr ::ct_count]]
  set inst [odb::dbInst_create $::ct_block [ct_master $master_name] $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::ct_cells $inst
  set out "NULL"
  if { !$load } {
    set out [odb::dbNet_create $::ct_block "${name}_clk"]
    $out setSigType CLOCK
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      $iterm connect $in_net
    } elseif { [$mterm getIoType] == "OUTPUT" && !$load } {
      $iterm connect $out
    }
  }
  if { $load } {
    return $inst
  }
  set ::ct_inverted($out) [expr { $::ct_inverted($in_net) ^ [string match *_inv_* $master_name] }]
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

proc ct_compare { axis a b } {
  set va [lindex [ct_sink_xy $a] $axis]
  set vb [lindex [ct_sink_xy $b] $axis]
  return [expr { $va < $vb ? -1 : ($va > $vb ? 1 : 0) }]
}

# halves at the median of the longer side
proc ct_halves { sinks } {
  lassign [ct_span $sinks] dx dy
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -command [list ct_compare $axis] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# groups of at most fanout, all of about the same size, by splitting at the
# longer side in proportion to the groups on each side
proc ct_groups { items fanout { count 0 } } {
  if { !$count } {
    set count [expr { ([llength $items] + $fanout - 1) / $fanout }]
  }
  if { $count <= 1 } {
    return [list $items]
  }
  lassign [ct_span $items] dx dy
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -command [list ct_compare $axis] $items]
  set first [expr { $count / 2 }]
  set split [expr { int(round([llength $items] * double($first) / $count)) }]
  return [concat [ct_groups [lrange $sorted 0 [expr { $split - 1 }]] $fanout $first] \
    [ct_groups [lrange $sorted $split end] $fanout [expr { $count - $first }]]]
}

# A node whose place falls in a macro's halo, the keep-out or a blockage
# moves towards its sinks to the first place in a row, so that it stays on
# their side of the macro. A dummy load moves towards its node until the
# way between them is free.
set ::ct_rows [lmap row [$block getRows] { $row getBBox }]
proc ct_free { x y } {
  foreach box $::ct_rows {
    if { $x >= [$box xMin] + 5000 && $x <= [$box xMax] - 5000 && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc ct_legal { x y } {
  set best {}
  set best_distance 1e18
  foreach box $::ct_rows {
    set lx [expr { min(max($x, [$box xMin] + 5000), [$box xMax] - 5000) }]
    set ly [expr { min(max($y, [$box yMin]), [$box yMax]) }]
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $distance < $best_distance } {
      set best [list $lx $ly]
      set best_distance $distance
    }
  }
  return $best
}

proc ct_steps { x0 y0 x1 y1 } {
  return [expr { max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 5000)) }]
}

proc ct_toward { x y tx ty } {
  set steps [ct_steps $x $y $tx $ty]
  for { set step 0 } { $step <= $steps } { incr step } {
    set px [expr { $x + ($tx - $x) * $step / double($steps) }]
    set py [expr { $y + ($ty - $y) * $step / double($steps) }]
    if { [ct_free $px $py] } {
      return [list $px $py]
    }
  }
  return [ct_legal $tx $ty]
}

proc ct_clear { x0 y0 x1 y1 } {
  set steps [ct_steps $x0 $y0 $x1 $y1]
  for { set step 0 } { $step <= $steps } { incr step } {
    if { ![ct_free [expr { $x0 + ($x1 - $x0) * $step / double($steps) }] [expr { $y0 + ($y1 - $y0) * $step / double($steps) }]] } {
      return 0
    }
  }
  return 1
}

proc ct_dummy_place { x y px py } {
  set steps [ct_steps $x $y $px $py]
  for { set step 0 } { $step <= $steps } { incr step } {
    set dx [expr { $x + ($px - $x) * $step / double($steps) }]
    set dy [expr { $y + ($py - $y) * $step / double($steps) }]
    if { [ct_free $dx $dy] && [ct_clear $px $py $dx $dy] } {
      return [list $dx $dy]
    }
  }
  return [list $px $py]
}

# clock gates and sinks of clk_core, by query
proc ct_clock_pins { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# A bank gate drives registers alone, no more than a leaf cell does. The
# others head a copy of the template.
proc ct_bank_gate { inst } {
  if { [$inst findITerm GCLK] == "NULL" } {
    return 0
  }
  set bank [ct_clock_pins [[$inst findITerm GCLK] getNet]]
  if { [llength $bank] > $::env(CLOCK_LEAF_FANOUT) } {
    return 0
  }
  foreach iterm $bank {
    if { [[$iterm getInst] findITerm GCLK] != "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      return 0
    }
  }
  return 1
}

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
  if { [$inst findITerm GCLK] != "NULL" && ![ct_bank_gate $inst] } {
    lappend gates $inst
  } else {
    lappend free $iterm
  }
}
set domains {}
foreach gate $gates {
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  lappend domains [list $gate $sinks]
}
lappend domains [list "" $free]

# Each bank gate stands at the centre of its registers and is a sink of its
# domain's template, which it leaves at CLOCK_GATE_DEPTH on a tap of gates.
# The gate drives one buffer beside it, sized to the bank, which drives the
# registers, since the gate's own output is too weak for sharp edges. A
# register farther than CLOCK_BANK_REACH_UM from the centre moves in to that
# distance.
set bank_gates {}
set bank_moves 0
set bank_move_max 0.0
set reach [expr { $::env(CLOCK_BANK_REACH_UM) * $dbu }]
foreach domain $domains {
  foreach iterm [lindex $domain 1] {
    set inst [$iterm getInst]
    if { [$inst findITerm GCLK] == "NULL" } {
      continue
    }
    set bank_net [[$inst findITerm GCLK] getNet]
    set ::ct_bank([$inst getName]) [ct_clock_pins $bank_net]
    lassign [ct_centroid $::ct_bank([$inst getName])] cx cy
    foreach pin $::ct_bank([$inst getName]) {
      lassign [ct_sink_xy $pin] px py
      set distance [expr { abs($px - $cx) + abs($py - $cy) }]
      if { $distance <= $reach } {
        continue
      }
      set share [expr { 1.0 - $reach / $distance }]
      set bank_move_max [expr { max($bank_move_max, $share * $distance / $dbu) }]
      set flop [$pin getInst]
      lassign [$flop getLocation] fx fy
      $flop setLocation {*}[ct_legal [expr { int($fx + $share * ($cx - $px)) }] [expr { int($fy + $share * ($cy - $py)) }]]
      incr bank_moves
    }
    lassign [ct_legal $cx $cy] x y
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    $bank_net setSigType CLOCK
    set ::ct_inverted($bank_net) 0
    foreach pin $::ct_bank([$inst getName]) {
      $pin disconnect
    }
    set buffer_net [ct_cell [lindex $::env(CLOCK_BANK_BUFFERS) end] clk_bank $x $y $bank_net]
    set buffer [lindex $::ct_cells end]
    foreach pin $::ct_bank([$inst getName]) {
      $pin connect $buffer_net
    }
    set ::ct_bank_buffer([$inst getName]) $buffer
    lappend bank_gates $inst
  }
}
# the tree's groups are formed on legal places
detailed_placement

# the template's box: every sink, registers and SRAM pins
set all_sinks [concat {*}[lmap domain $domains { lindex $domain 1 }]]
set xs [lmap sink $all_sinks { lindex [ct_sink_xy $sink] 0 }]
set ys [lmap sink $all_sinks { lindex [ct_sink_xy $sink] 1 }]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set ::ct_first_axis [expr { [lindex $box 2] - [lindex $box 0] >= [lindex $box 3] - [lindex $box 1] ? 0 : 1 }]
lassign [ct_legal [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }] [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]] hub_x hub_y
utl::info FLW 964 [format "clk_core template box %.0f %.0f %.0f %.0f um, hub at %.0f %.0f um" \
  {*}[lmap value [concat $box $hub_x $hub_y] { expr { $value / double($dbu) } }]]

foreach domain $domains {
  lassign $domain gate sinks
  foreach iterm $sinks {
    $iterm disconnect
  }
  if { $gate != "" } {
    [$gate findITerm CLK] disconnect
  }
}

# root at the pin, trunk of repeaters to the hub
lassign [ct_driver_xy $root_net] pin_x pin_y
set net [ct_cell $::env(CLOCK_ROOT_CELL) clk_root [lindex [ct_legal $pin_x $pin_y] 0] $pin_y $root_net]
lappend ::ct_ruled $net
set length [expr { abs($hub_x - $pin_x) + abs($hub_y - $pin_y) }]
set steps [expr { int(ceil(double($length) / $::ct_repeat)) }]
for { set step 1 } { $step <= $steps } { incr step } {
  set share [expr { double($step) / $steps }]
  lassign [ct_legal [expr { $pin_x + $share * ($hub_x - $pin_x) }] [expr { $pin_y + $share * ($hub_y - $pin_y) }]] x y
  set net [ct_cell $::env(CLOCK_TRUNK_CELL) clk_trunk $x $y $net]
  lappend ::ct_ruled $net
}

# Inversions below the hub: head driver, one per level, tap and two leaf
# levels. The hub gets one more inverter where these would leave the
# registers on the falling edge.
set below 0
foreach cell [concat $::env(CLOCK_HEAD_DRIVER) $::ct_level_cells $::env(CLOCK_TAP_CELL) $::env(CLOCK_TAP_CELL) $::env(CLOCK_TAP_CELL)] {
  set below [expr { $below ^ [string match *_inv_* $cell] }]
}
if { $::ct_inverted($net) ^ $below } {
  set net [ct_cell $::env(CLOCK_TRUNK_CELL) clk_trunk $hub_x $hub_y $net]
  lappend ::ct_ruled $net
}
set hub_net $net

# Leaf levels under a tap: registers in groups under the lower leaf cells,
# those in groups under the upper leaf cells, and those on the tap's net.
# Each leaf cell and the tap take the size that drives their load at
# CLOCK_LEAF_EFFORT times their own input, so that a light tap's delay is
# near a heavy one's at every corner.
proc ct_pin_cap { iterm } {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if { ![info exists ::ct_pin_caps($key)] } {
    set ::ct_pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $::ct_pin_caps($key)
}

proc ct_load { inst loads } {
  lassign [$inst getLocation] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  set cap 0.0
  foreach load $loads {
    lassign [ct_sink_xy $load] x y
    lappend xs $x
    lappend ys $y
    set cap [expr { $cap + [ct_pin_cap $load] }]
  }
  set wire [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::ct_dbu) }]
  return [expr { $cap + $wire * $::env(CLOCK_WIRE_PF_PER_UM) }]
}

# one size for the cells of a level of one tap, from their mean load
proc ct_size { cells groups { sizes "" } { effort "" } } {
  if { $sizes == "" } {
    set sizes $::env(CLOCK_LEAF_SIZES)
  }
  if { $effort == "" } {
    set effort $::env(CLOCK_LEAF_EFFORT)
  }
  set cap [expr { [tcl::mathop::+ {*}[lmap inst $cells group $groups { ct_load $inst $group }]] / [llength $cells] }]
  set best ""
  set best_error 1e9
  foreach size $sizes {
    set input [get_property [lindex [get_lib_pins */$size/A] 0] capacitance]
    set error [expr { abs(log($cap / ($input * $effort))) }]
    if { $error < $best_error } {
      set best $size
      set best_error $error
    }
  }
  foreach inst $cells {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [ct_master $best]
    $inst setDoNotTouch $held
  }
}

proc ct_leaf { tap net sinks prefix } {
  set items $sinks
  foreach fanout [list $::env(CLOCK_LEAF_FANOUT) $::env(CLOCK_TAP_FANOUT)] {
    set drivers {}
    set cells {}
    set groups [ct_groups $items $fanout]
    foreach group $groups {
      lassign [ct_centroid $group] x y
      set name [format "%s_%d" $prefix [incr ::ct_count]]
      set inst [odb::dbInst_create $::ct_block [ct_master [lindex $::env(CLOCK_LEAF_SIZES) end]] $name]
      $inst setLocation [expr { int($x) }] [expr { int($y) }]
      $inst setPlacementStatus PLACED
      lappend ::ct_cells $inst
      set out [odb::dbNet_create $::ct_block "${name}_clk"]
      $out setSigType CLOCK
      [$inst findITerm Y] connect $out
      foreach item $group {
        $item disconnect
        $item connect $out
      }
      lappend cells $inst
      lappend drivers [$inst findITerm A]
    }
    ct_size $cells $groups
    lappend ::ct_tap_levels([$tap getName]) [list $cells $groups ""]
    set items $drivers
  }
  if { [llength $items] > 8 } {
    utl::error FLW 965 "a tap of [llength $sinks] sinks needs [llength $items] leaf cells on one net"
  }
  foreach item $items {
    $item connect $net
  }
  ct_size [list $tap] [list $items]
  lappend ::ct_tap_levels([$tap getName]) [list [list $tap] [list $items] ""]
}

# A copy of the template under one head. A node at depth d stands at its
# box's centre and drives the centres of the box's halves; a missing half
# gets the cell it would have had as a load, so that every node of a level
# drives the same wire and load. SRAM pins stop at CLOCK_MACRO_DEPTH on a
# tap of their own.
proc ct_half_boxes { box depth } {
  lassign $box x0 y0 x1 y1
  if { ($depth + $::ct_first_axis) % 2 == 0 } {
    set xm [expr { ($x0 + $x1) / 2.0 }]
    return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  }
  set ym [expr { ($y0 + $y1) / 2.0 }]
  return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
}

proc ct_in_box { sink box last_x last_y } {
  lassign [ct_sink_xy $sink] x y
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && ($x < $x1 || ($last_x && $x <= $x1)) && $y >= $y0 && ($y < $y1 || ($last_y && $y <= $y1)) }]
}

proc ct_node_cell { depth } {
  if { $depth < $::ct_levels } {
    return [lindex $::ct_level_cells $depth]
  }
  return $::env(CLOCK_TAP_CELL)
}

proc ct_node { net box depth sinks prefix outer } {
  lassign $box x0 y0 x1 y1
  lassign [ct_centroid $sinks] cx cy
  lassign [ct_toward [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $cx $cy] x y
  set registers {}
  foreach sink $sinks {
    if { [[[$sink getInst] getMaster] isBlock] && $depth == $::env(CLOCK_MACRO_DEPTH) } {
      set cell [expr { $::ct_inverted($net) ? $::env(CLOCK_MACRO_INVERTER) : $::env(CLOCK_MACRO_CELL) }]
      set tap_net [ct_cell $cell $prefix $x $y $net]
      lappend ::ct_ruled $tap_net
      $sink connect $tap_net
      set tap [[lindex [$tap_net getITerms] 0] getInst]
      foreach iterm [$tap_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set tap [$iterm getInst]
        }
      }
      lappend ::ct_taps [list $tap macro [list $sink]]
      lappend ::ct_macro_taps $tap
    } else {
      lappend registers $sink
    }
  }
  # Bank gates leave at CLOCK_GATE_DEPTH, or deeper where the node's net has
  # too few free inputs for their taps.
  set banks {}
  set rest {}
  foreach sink $registers {
    if { [info exists ::ct_bank([[$sink getInst] getName])] } {
      lappend banks $sink
    } else {
      lappend rest $sink
    }
  }
  set groups [ct_groups $banks $::env(CLOCK_GATE_FANOUT)]
  set free [expr { 8 - [llength [ct_clock_pins $net]] - 2 }]
  if { [llength $banks] && $depth >= $::env(CLOCK_GATE_DEPTH) && ([llength $groups] <= $free || $depth == $::ct_levels) } {
    set cell [expr { $::ct_inverted($net) ? $::env(CLOCK_GATE_INVERTER) : [lindex $::env(CLOCK_GATE_BUFFERS) end] }]
    foreach group $groups {
      set tap_net [ct_cell $cell ${prefix}_gates $x $y $net]
      lappend ::ct_ruled $tap_net
      set tap [lindex $::ct_cells end]
      foreach sink $group {
        $sink connect $tap_net
        set gate [[$sink getInst] getName]
        lappend ::ct_taps [list $::ct_bank_buffer($gate) registers $::ct_bank($gate)]
      }
      if { [string match *_inv_* $cell] } {
        ct_size [list $tap] [list $group]
      } else {
        ct_size [list $tap] [list $group] $::env(CLOCK_GATE_BUFFERS)
      }
      lappend ::ct_gate_taps $tap
    }
    set registers $rest
  }
  if { ![llength $registers] } {
    return
  }
  set out [ct_cell [ct_node_cell $depth] $prefix $x $y $net]
  if { $depth == $::ct_levels } {
    set tap [lindex $::ct_cells end]
    ct_leaf $tap $out $registers $prefix
    lappend ::ct_taps [list $tap registers $registers]
    return
  }
  lappend ::ct_ruled $out
  lassign $outer last_x last_y
  set halves [ct_half_boxes $box $depth]
  foreach half $halves index {0 1} {
    set edge_x [expr { $last_x && ($index == 1 || [lindex $half 2] == $x1) }]
    set edge_y [expr { $last_y && ($index == 1 || [lindex $half 3] == $y1) }]
    set part [lmap sink $registers { expr { [ct_in_box $sink $half $edge_x $edge_y] ? $sink : [continue] } }]
    if { [llength $part] } {
      ct_node $out $half [expr { $depth + 1 }] $part $prefix [list $edge_x $edge_y]
    } else {
      lassign $half hx0 hy0 hx1 hy1
      lassign [ct_dummy_place [expr { ($hx0 + $hx1) / 2 }] [expr { ($hy0 + $hy1) / 2 }] $x $y] dx dy
      ct_cell [ct_node_cell [expr { $depth + 1 }]] clk_dummy $dx $dy $out 1
      incr ::ct_dummies
    }
  }
}

foreach gate $bank_gates {
  set buffer $::ct_bank_buffer([$gate getName])
  set level [list [list $buffer] [list $::ct_bank([$gate getName])] $::env(CLOCK_BANK_BUFFERS)]
  ct_size {*}$level
  set ::ct_tap_levels([$buffer getName]) [list $level]
}

# heads at the hub: the gates, moved there, and a buffer for the free
# registers; each drives its head inverter and its own copy of the template
foreach domain $domains {
  lassign $domain gate sinks
  if { $gate != "" } {
    $gate setLocation [expr { int($hub_x) }] [expr { int($hub_y) }]
    [$gate findITerm CLK] connect $hub_net
    set head_net [[$gate findITerm GCLK] getNet]
    set ::ct_inverted($head_net) $::ct_inverted($hub_net)
    set prefix "clk_[string map {. _} [lindex [split [$gate getName] .] end-1]]"
  } else {
    set prefix clk_free
    set head_net [ct_cell $::env(CLOCK_FREE_HEAD) clk_free_head $hub_x $hub_y $hub_net]
  }
  lappend ::ct_ruled $head_net
  set net [ct_cell $::env(CLOCK_HEAD_DRIVER) $prefix $hub_x $hub_y $head_net]
  lappend ::ct_ruled $net
  ct_node $net $box 0 $sinks $prefix {1 1}
}

# every register on the rising edge, every sink reached
proc ct_inversions { net } {
  set inverted 0
  while { ![llength [$net getBTerms]] } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return -1
    }
    set inverted [expr { $inverted ^ [string match *_inv_* [[$driver getMaster] getName]] }]
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return $inverted
}
set all_registers [concat {*}[lmap domain $domains { lindex $domain 1 }] {*}[lmap gate $bank_gates { set ::ct_bank([$gate getName]) }]]
foreach sink $all_registers {
  if { [$sink getNet] == "NULL" || [ct_inversions [$sink getNet]] != 0 } {
    utl::error FLW 966 "[[$sink getInst] getName] left without a clock or on its falling edge"
  }
}
utl::info FLW 961 "clk_core: [llength $gates] gates, [llength $::ct_taps] taps, [llength $::ct_macro_taps] of them at SRAMs, $::ct_dummies dummy loads"
utl::info FLW 967 [format "clk_core: %d bank gates on %d taps of their own, %d of their registers moved in, by %.0f um at most" \
  [llength $bank_gates] [llength $::ct_gate_taps] $bank_moves $bank_move_max]

# The nets above the leaf levels take twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::ct_ruled {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [concat $::ct_cells $bank_gates] {
  $inst setDoNotTouch 1
}

# Trims. Every tap aims at the latest register tap before trims at the slow
# corner, an SRAM tap CLOCK_MACRO_OFFSET earlier, by loads on the tap's
# output net up to the fanout limit, sized from each tap's measured delay per
# pF.
proc ct_arrival { pins } {
  set arrivals [lmap pin $pins { get_property [get_pins [ct_pin_name $pin]] arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
}

proc ct_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ct_deficits {} {
  estimate_parasitics -placement
  set latest 0
  foreach tap $::ct_taps {
    lassign $tap inst kind pins
    set ::ct_arrival($inst) [ct_arrival $pins]
    if { $kind == "registers" } {
      set latest [expr { max($latest, $::ct_arrival($inst)) }]
    }
  }
  # the aim stays where the latest tap stood before any trim, so that a
  # trim that overshoots does not raise the others
  if { ![info exists ::ct_aim] } {
    set ::ct_aim $latest
  }
  set deficits {}
  foreach tap $::ct_taps {
    lassign $tap inst kind pins
    set aim [expr { $kind == "registers" ? $::ct_aim : $::ct_aim - $::env(CLOCK_MACRO_OFFSET) }]
    dict set deficits $inst [expr { $aim - $::ct_arrival($inst) }]
  }
  return [list $latest $deficits]
}

source $::env(FLOW_DIR)/clock_trim.tcl

# trims are measured on legal places, since legalizing spreads a tap's loads
set_propagated_clock [get_clocks clk_core]
detailed_placement

# the free registers' head takes loads until it is as slow as the gates
proc ct_delay { cell input output } {
  return [expr { [get_property [get_pins [$cell getName]/$output] arrival_max_rise]
    - [get_property [get_pins [$cell getName]/$input] arrival_max_rise] }]
}
set free_head [$block findInst [lindex [lmap inst $::ct_cells { expr { [string match clk_free_head_* [$inst getName]] ? [$inst getName] : [continue] } }] 0]]
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  set gate_delay [expr { [tcl::mathop::+ {*}[lmap gate $gates { ct_delay $gate CLK GCLK }]] / [llength $gates] }]
  set ::ct_arrival($free_head) [ct_delay $free_head A X]
  trim_taps [dict create $free_head [expr { $gate_delay - $::ct_arrival($free_head) }]] 0.003
  detailed_placement
}
utl::info FLW 963 [format "clk_core heads: gates %.3f ns, free registers' head %.3f ns at the slow corner" \
  $gate_delay $::ct_arrival($free_head)]

# The latest taps set the aim of all. A tap within CLOCK_FAST_LEAD of the
# latest is sized again, its cell and both leaf levels (a bank buffer alone),
# at the next effort of CLOCK_FAST_EFFORTS, in up to CLOCK_FAST_ROUNDS rounds.
set ::ct_aim 0
for { set round 1 } { $round <= $::env(CLOCK_FAST_ROUNDS) } { incr round } {
  lassign [ct_deficits] latest deficits
  set faster 0
  foreach tap $::ct_taps {
    set name [[lindex $tap 0] getName]
    if { ![info exists ::ct_fast($name)] } {
      set ::ct_fast($name) -1
    }
    set step [expr { $::ct_fast($name) + 1 }]
    if { [lindex $tap 1] == "registers" && $::ct_arrival([lindex $tap 0]) > $latest - $::env(CLOCK_FAST_LEAD)
         && [info exists ::ct_tap_levels($name)] && $step < [llength $::env(CLOCK_FAST_EFFORTS)] } {
      foreach level $::ct_tap_levels($name) {
        ct_size {*}$level [lindex $::env(CLOCK_FAST_EFFORTS) $step]
      }
      set ::ct_fast($name) $step
      incr faster
    }
  }
  if { !$faster } {
    break
  }
  detailed_placement
  utl::info FLW 969 [format "clk_core latest tap %.3f ns: %d taps within %.3f ns of it sized at a lower effort" \
    $latest $faster $::env(CLOCK_FAST_LEAD)]
}
unset ::ct_aim
lassign [ct_deficits] latest deficits
utl::info FLW 962 [format "clk_core before trims: latest tap %.3f ns, taps within %.3f ns of their aim" \
  $latest [tcl::mathfunc::max {*}[lmap deficit [dict values $deficits] { expr { abs($deficit) } }]]]
set late [lsort -real -decreasing -index 1 [lmap tap $::ct_taps { list [[lindex $tap 0] getName] $::ct_arrival([lindex $tap 0]) }]]
utl::info FLW 968 "clk_core latest taps before trims: [join [lmap tap [lrange $late 0 4] { format {%s %.3f} {*}$tap }] {, }]"

for { set round 1 } { $round <= $::env(CLOCK_TRIM_ROUNDS) } { incr round } {
  trim_taps $deficits $::env(CLOCK_TRIM_NS)
  detailed_placement
  lassign [ct_deficits] latest deficits
  utl::info FLW 962 [format "clk_core trim round %d: latest tap %.3f ns, taps within %.3f ns of their aim" \
    $round $latest [tcl::mathfunc::max {*}[lmap deficit [dict values $deficits] { expr { abs($deficit) } }]]]
}

# each tap's top cell and its sinks, for the routed balance and the reports
set taps [open [file join $::env(REPORTS_DIR) 4_clock_taps.rpt] w]
foreach tap $::ct_taps {
  lassign $tap inst kind pins
  set sense [expr { [info exists ::trim_sense($inst)] ? $::trim_sense($inst) : 0 }]
  puts $taps "[$inst getName] $kind $sense [lmap pin $pins { ct_pin_name $pin }]"
}
close $taps

# no clock net of the tree drives more than the kit's fanout limit
foreach inst [concat $::ct_cells $bank_gates] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [ct_clock_pins [$iterm getNet]]] > 8 } {
      utl::error FLW 973 "[[$iterm getNet] getName] drives [llength [ct_clock_pins [$iterm getNet]]] pins, more than 8"
    }
  }
}
