set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { int(round($::env(MACRO_HALO) * $dbu)) }]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# the register that a macro output reaches, through buffers
proc capture_of { net } {
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set cell [$load getInst]
    set name [[$cell getMaster] getName]
    if { [[$load getMTerm] getName] == "D" } {
      return $cell
    }
    if { [regexp {^sg13g2_buf} $name] } {
      return [capture_of [[$cell findITerm X] getNet]]
    }
  }
  return "NULL"
}

# Capture registers go in the rows next to each macro's pins, in pin order,
# before global placement. They stay FIRM, so that the placer builds the
# bank multiplexers around them instead of pulling them off the pins.
set placed 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr { [$macro getOrient] == "MX" }]
  set captures {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set flop [capture_of [$iterm getNet]]
    if { $flop != "NULL" } {
      set pin [$iterm getBBox]
      lappend captures [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $flop]
    }
  }

  set row_ends {}
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr { min(max([$box xMin], $pin_x - $width / 2), [$box xMax] - $width) }]
    set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
    set row 0
    while { $row < [llength $row_ends] && [lindex $row_ends $row] > $x } {
      incr row
    }
    if { $row == [llength $row_ends] } {
      lappend row_ends 0
    }
    lset row_ends $row [expr { $x + $width }]
    if { $pins_up } {
      set first [expr { ([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height }]
      set y [expr { [$core yMin] + ($first + $row) * $row_height }]
    } else {
      set first [expr { ([$box yMin] - $halo - [$core yMin]) / $row_height - 1 }]
      set y [expr { [$core yMin] + ($first - $row) * $row_height }]
    }
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
}
utl::info FLW 931 "$placed capture registers placed at their macro pins"
