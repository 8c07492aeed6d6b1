set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]

proc find_macro { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc ports { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# the orientation that turns the LEF's pin edge north or south
proc facing { inst direction } {
  set master [$inst getMaster]
  set edges {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box yMin] == 0 } {
      set edge south
    } elseif { [$box yMax] == [$master getHeight] } {
      set edge north
    } else {
      set edge other
    }
    if { [lsearch -exact $edges $edge] < 0 } {
      lappend edges $edge
    }
  }
  if { [llength $edges] != 1 || $edges == "other" } {
    utl::error FLW 912 "[$master getName] has its pins on $edges, not on one long edge"
  }
  return [expr { $edges == $direction ? "R0" : "MX" }]
}

proc microns { value } {
  upvar 1 dbu dbu
  return [expr { double($value) / $dbu }]
}

set ring [find_macro $block *u_ring*]
set sweep0 [find_macro $block *u_sweep0*]
set sweep1 [find_macro $block *u_sweep1*]
set sweep2 [find_macro $block *u_sweep2*]
set average [find_macro $block *u_average*]
set width [[$sweep0 getMaster] getWidth]
set height [[$sweep0 getMaster] getHeight]

# Rows of buffers flush east, the south row facing up and the north row
# down into the band between them. The two macros of a row stand apart by
# their halos only, so the gap holds no row and forms no channel.
set row_gap [expr { 2 * $halo }]
set placements [list \
  $sweep1 [facing $sweep1 north] [expr { $core_x1 - $width }] $core_y0 \
  $sweep0 [facing $sweep0 north] [expr { $core_x1 - 2 * $width - $row_gap }] $core_y0 \
  $average [facing $average south] [expr { $core_x1 - $width }] [expr { $core_y1 - $height }] \
  $sweep2 [facing $sweep2 south] [expr { $core_x1 - 2 * $width - $row_gap }] [expr { $core_y1 - $height }]]

# Where the ring overhangs the south row, that row's buses leave sideways
# under it: every wired pin of one buffer on Metal3 and Metal5, with a
# quarter of each layer's tracks free for them. Tied pins carry nothing.
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set signals 0
foreach iterm [$sweep0 getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set tied 0
  foreach other [$net getITerms] {
    if { [lsearch -exact $ties [[[$other getInst] getMaster] getName]] >= 0 } {
      set tied 1
    }
  }
  if { !$tied } {
    incr signals
  }
}
set channel [expr { $signals * [[$tech findLayer Metal3] getPitch] / (2 * 0.25) }]
set channel [expr { max($channel, 120 * $dbu) }]
set ring_y [expr { $core_y0 + int(ceil(double($height + $channel) / $row_height)) * $row_height }]

# The ring stands off the west core edge by a strip sized like the channel
# under it, for the 36 west ports on Metal2 and Metal4 at a quarter of their
# tracks. The ports now enter above the ring, at the front end, but the strip
# is kept, so that the macros keep the places frozen with the outline.
set west_ports [ports $block {echo_* clk_core rst_core_n}]
set standoff [expr { [llength $west_ports] * [[$tech findLayer Metal2] getPitch] / (2 * 0.25) }]
set ring_x [expr { $core_x0 + int(ceil(double($standoff) / $site_width)) * $site_width }]
lappend placements $ring [facing $ring north] $ring_x $ring_y

foreach {inst orient x y} $placements {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# the ports' channel carries wires only
set ring_top [expr { $ring_y + [[$ring getMaster] getHeight] }]
odb::dbBlockage_create $block $core_x0 [expr { $ring_y - $halo }] $ring_x [expr { $ring_top + $halo }]

# The corner under the ring is kept from global placement by a soft
# blockage, so that the front end gathers above the ring, where its pins
# face, instead of sending the ring's data around it through the ports'
# channel. Legalization may still use it, for the scan ports' buffers.
set corner [odb::dbBlockage_create $block $core_x0 $core_y0 \
  [expr { [[$sweep0 getBBox] xMin] - $halo }] [expr { $ring_y - $halo }]]
$corner setSoft

utl::info FLW 913 [format "channels beside the ring: %.2f um south for %d signals, %.2f um west for %d ports" \
  [microns [expr { $ring_y - $core_y0 - $height }]] $signals [microns [expr { $ring_x - $core_x0 }]] \
  [llength $west_ports]]

# The keep-out's routing blockages take its own outline. Its centre is
# rounded to the manufacturing grid before the half size is added, so that
# all four edges lie on the grid, and the checks and the abstract use the
# same rule. Its placement blockage, and so the cut rows, reach at least 1 um
# further out to whole sites and rows, so that the rails along its edges
# stay outside.
set grid [$tech getManufacturingGrid]
set keepout [expr { round($::env(KEEPOUT_SIZE) * $dbu) }]
if { $keepout % (2 * $grid) } {
  utl::error FLW 914 "keep-out of $::env(KEEPOUT_SIZE) um has no half size on the manufacturing grid"
}
lassign $::env(KEEPOUT_CENTER) share_x share_y
set center_x [expr { int(floor(([$die xMin] + $share_x * [$die dx]) / $grid + 0.5)) * $grid }]
set center_y [expr { int(floor(([$die yMin] + $share_y * [$die dy]) / $grid + 0.5)) * $grid }]
set x0 [expr { $center_x - $keepout / 2 }]
set y0 [expr { $center_y - $keepout / 2 }]
set x1 [expr { $center_x + $keepout / 2 }]
set y1 [expr { $center_y + $keepout / 2 }]
foreach name {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

set clear [expr { 1 * $dbu }]
set cut_x0 [expr { $core_x0 + int(floor(double($x0 - $clear - $core_x0) / $site_width)) * $site_width }]
set cut_y0 [expr { $core_y0 + int(floor(double($y0 - $clear - $core_y0) / $row_height)) * $row_height }]
set cut_x1 [expr { $core_x0 + int(ceil(double($x1 + $clear - $core_x0) / $site_width)) * $site_width }]
set cut_y1 [expr { $core_y0 + int(ceil(double($y1 + $clear - $core_y0) / $row_height)) * $row_height }]
odb::dbBlockage_create $block $cut_x0 $cut_y0 $cut_x1 $cut_y1

# Pins at their planned places (flow/pins.csv): each interface from its
# first pin along the edge, south to north or west to east, at a pitch in
# tracks of its layer. A port left out of the plan stops the floorplan.
proc plan_ports { words } {
  set names {}
  foreach word $words {
    if { [regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base from to] } {
      set step [expr { $to >= $from ? 1 : -1 }]
      for { set bit $from } { $bit != $to + $step } { incr bit $step } {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

set plan [open $::env(PIN_PLAN)]
gets $plan
set planned {}
while { [gets $plan line] >= 0 } {
  lassign [split $line ,] interface edge layer_name first pitch clear words
  set step [expr { $pitch * [microns [[$tech findLayer $layer_name] getPitch]] }]
  set index 0
  foreach name [plan_ports $words] {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 915 "planned port $name of $interface is not in the netlist"
    }
    set along [expr { $first + $index * $step }]
    switch $edge {
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    lappend planned $name
    incr index
  }
}
close $plan

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $planned [$bterm getName]] < 0 } {
    utl::error FLW 916 "port [$bterm getName] has no place in the pin plan"
  }
}
utl::info FLW 917 "[llength $planned] pins placed as planned"
