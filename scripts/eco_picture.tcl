foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the area of the new cells, with a margin, and those cells highlighted
set block [ord::get_db_block]
set xs {}
set ys {}
set names {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend names [$inst getName]
  }
}
if {[llength $xs] == 0} {
  error "eco_picture: no ECO cell in $::env(DEF_FILE)"
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "eco_picture: [llength $xs] cells in $area um"

# highlights need the viewer, which runs here without a window
set ::eco_area $area
set ::eco_names $names
gui::show {
  foreach name $::eco_names {
    gui::highlight_inst $name 0
  }
  save_image -area $::eco_area -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PNG_FILE)
} false
