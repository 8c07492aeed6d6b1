set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_source { net } {
  set name [$net getName]
  if { [info exists ::clock_source_of($name)] } {
    return $::clock_source_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set source [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if { $source == "" && $driver != "NULL" } {
    set cell [$driver getInst]
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set source [clock_source [$input getNet]]
        break
      }
    }
  }
  set ::clock_source_of($name) $source
  return $source
}

# the flop or constant in front of a pin, through buffers and inverters
proc data_source { net } {
  set driver [driver_of $net]
  while { $driver != "NULL" } {
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]] || $input == "NULL" } {
      return $cell
    }
    if { [$input getNet] == "NULL" } {
      return "NULL"
    }
    set driver [driver_of [$input getNet]]
  }
  return "NULL"
}

# serpentine through bands of rows, north or south
proc serpentine { flops north band } {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row_band [expr { $y / $band }]
    if { !$north } {
      set row_band [expr { -$row_band }]
    }
    set along [expr { $row_band % 2 ? -$x : $x }]
    lappend keyed [list $row_band $along $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc by_x { flops } {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [$flop getLocation] 0] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

# scan flops by clock domain
array unset ::clock_source_of
set domains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    utl::error FLW 941 "[$inst getName] has no clock port behind it"
  }
  dict lappend domains $clock $inst
}

# synchronizer first stages: data from another domain or a constant, or a
# wrapper's stage1, whose foreign data may arrive through a reset bypass mux
set first_stages {}
dict for {clock flops} $domains {
  foreach flop $flops {
    if { [string match {*.stage1[$]*} [$flop getName]] || [string match {*.stage1} [$flop getName]] } {
      dict set first_stages $flop 1
      continue
    }
    set source [data_source [[$flop findITerm D] getNet]]
    if { $source == "NULL" || [[$source getMaster] findMTerm SCD] == "NULL" } {
      if { $source == "NULL" || [[$source getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} } {
        dict set first_stages $flop 1
      }
      continue
    }
    if { [clock_source [[$source findITerm CLK] getNet]] != $clock } {
      dict set first_stages $flop 1
    }
  }
}

# chains by location: each domain in vertical stripes of equal length, and
# each stripe up its west half and down its east half to end at the south
set chains {}
foreach {clock count} $::env(SCAN_DOMAINS) {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 942 "no scan flops on $clock"
  }
  set flops [by_x [dict get $domains $clock]]
  set total [llength $flops]
  for { set stripe 0 } { $stripe < $count } { incr stripe } {
    set first [expr { $stripe * $total / $count }]
    set last [expr { ($stripe + 1) * $total / $count - 1 }]
    set members [lrange $flops $first $last]
    set half [expr { [llength $members] / 2 }]
    set chain [concat [serpentine [lrange $members 0 [expr { $half - 1 }]] 1 $band] \
      [serpentine [lrange $members $half end] 0 $band]]

    # a chain never ends on a synchronizer's first stage
    set end [expr { [llength $chain] - 1 }]
    while { $end > 0 && [dict exists $first_stages [lindex $chain $end]] } {
      incr end -1
    }
    set chain [concat [lrange $chain 0 [expr { $end - 1 }]] \
      [lrange $chain [expr { $end + 1 }] end] [list [lindex $chain $end]]]
    lappend chains [list $clock $chain]
  }
}
dict for {clock flops} $domains {
  if { [lsearch -exact -index 0 $chains $clock] < 0 } {
    utl::error FLW 943 "[llength $flops] scan flops on $clock belong to no chain"
  }
}
if { [llength $chains] != $::env(SCAN_CHAINS) } {
  utl::error FLW 944 "[llength $chains] chains built, $::env(SCAN_CHAINS) planned"
}

proc output_net { block flop } {
  set output [$flop findITerm Q]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block [$flop getName]_scan]
  }
  return [$output getNet]
}

# Each scan port gets a buffer of its own next to its pin, like the other
# ports, which the placer buffered while these had no load or a constant.
proc port_buffer { block port input output } {
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2)) }]
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 945 "no port $name"
  }
  if { [$bterm getNet] == "NULL" } {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# stitch, with each scan output taken off its constant
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set index 0
foreach item $chains {
  lassign $item clock chain
  set scan_in scan_in\[$index\]
  set scan_out scan_out\[$index\]

  set previous [odb::dbNet_create $block scan_in_${index}_buffered]
  port_buffer $block $scan_in [port_net $block $scan_in] $previous
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $block $flop]
  }

  set output [port_net $block $scan_out]
  foreach iterm [$output getITerms] {
    if { [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [driver_of $output] != "NULL" } {
    utl::error FLW 947 "$scan_out is driven by [[[driver_of $output] getInst] getName], not by a constant"
  }
  port_buffer $block $scan_out $previous $output

  set length 0.0
  set last_x ""
  foreach flop $chain {
    lassign [$flop getLocation] x y
    if { $last_x != "" } {
      set length [expr { $length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu) }]
    }
    set last_x $x
    set last_y $y
  }
  puts $report [format "chain %d  clock %s  flops %d  length %.0f um" $index $clock [llength $chain] $length]
  puts $report "  scan_in\[$index\]"
  foreach flop $chain {
    lassign [$flop getLocation] x y
    puts $report [format "  %-60s %9.2f %9.2f" [$flop getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  puts $report "  scan_out\[$index\]"
  utl::info FLW 946 [format "chain %d on %s: %d flops, %.0f um" $index $clock [llength $chain] $length]
  incr index
}
close $report
