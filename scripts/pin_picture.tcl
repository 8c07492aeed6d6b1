foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth 30.0
set margin 8.0

# signal pins by edge and place along it
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } {
    lappend pins [list west [expr { [$box yMin] / double($dbu) }]]
  } elseif { [$box xMax] == [$die xMax] } {
    lappend pins [list east [expr { [$box yMin] / double($dbu) }]]
  } elseif { [$box yMin] == [$die yMin] } {
    lappend pins [list south [expr { [$box xMin] / double($dbu) }]]
  } else {
    lappend pins [list north [expr { [$box xMin] / double($dbu) }]]
  }
}

# one picture for each run of pins on an edge
set width [expr { [$die xMax] / double($dbu) }]
set height [expr { [$die yMax] / double($dbu) }]
set runs {}
foreach edge {west east south north} {
  set places [lsort -real [lmap pin $pins { expr { [lindex $pin 0] == $edge ? [lindex $pin 1] : [continue] } }]]
  if { ![llength $places] } {
    continue
  }
  set low [lindex $places 0]
  set high $low
  foreach place [concat [lrange $places 1 end] 1e9] {
    if { $place - $high > 20.0 } {
      lappend runs [list $edge [expr { $low - $margin }] [expr { $high + $margin }]]
      set low $place
    }
    set high $place
  }
}

set index 0
foreach run $runs {
  lassign $run edge low high
  switch $edge {
    west { set area [list 0 $low $depth $high] }
    east { set area [list [expr { $width - $depth }] $low $width $high] }
    south { set area [list $low 0 $high $depth] }
    north { set area [list $low [expr { $height - $depth }] $high $height] }
  }
  set file [file join $::env(PNG_DIR) [format "pins_%s_%d.png" $edge [expr { round($low + $margin) }]]]
  save_image -area $area -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $file
  puts "pin_picture: $file, $edge edge from [format %.2f $low] to [format %.2f $high] um"
}
