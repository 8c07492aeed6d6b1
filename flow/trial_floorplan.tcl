foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRIAL_NETLIST)
link_design trial_chip
read_sdc $::env(TRIAL_SDC)

set db [ord::get_db]
set block [[$db getChip] getBlock]
set tech [$db getTech]
proc dbu {value} { return [ord::microns_to_dbu $value] }

# die and rows
lassign $::env(TRIAL_DIE) die_width die_height
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "19.2 18.9 [expr {$die_width - 19.2}] [expr {$die_height - 18.9}]" -site CoreSite
source $::env(FLOW_DIR)/tracks.tcl
make_tracks TopMetal2 -x_offset 2 -x_pitch 4 -y_offset 2 -y_pitch 4

# The block stands in its own orientation with its origin on both signal
# grids, so that its pins lie on the chip's tracks.
lassign $::env(TRIAL_BLOCK_ORIGIN) block_x block_y
set hard [$block findInst u_block]
$hard setOrient R0
$hard setLocation [dbu $block_x] [dbu $block_y]
$hard setPlacementStatus FIRM

# process monitor stand-in, centred in the keep-out
lassign $::env(TRIAL_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set monitor [$block findInst u_monitor]
set monitor_master [$monitor getMaster]
set monitor_x [expr {$block_x + ($keepout_x0 + $keepout_x1) / 2.0 - [ord::dbu_to_microns [$monitor_master getWidth]] / 2.0}]
set monitor_y [expr {$block_y + ($keepout_y0 + $keepout_y1) / 2.0 - [ord::dbu_to_microns [$monitor_master getHeight]] / 2.0}]
$monitor setOrient R0
$monitor setLocation [dbu $monitor_x] [dbu $monitor_y]
$monitor setPlacementStatus FIRM
puts "monitor at [format %.3f $monitor_x] [format %.3f $monitor_y]"

cut_rows -halo_width_x 10 -halo_width_y 10

# the keep-out left to the monitor
# The abstract leaves the keep-out open, and the router would take it as a
# short way for any net, beside the block's Metal5 wires that cross it.
# Blockages on Metal1 to TopMetal1 keep it for the monitor, but for a window
# over the monitor's signal pins, where their wires rise to TopMetal2.
set window [odb::Rect]
foreach mterm [$monitor_master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [$mterm getBBox]
  set pin [odb::Rect [expr {[$box xMin] + [dbu $monitor_x]}] [expr {[$box yMin] + [dbu $monitor_y]}] \
    [expr {[$box xMax] + [dbu $monitor_x]}] [expr {[$box yMax] + [dbu $monitor_y]}]]
  if { [$window dx] == 0 } {
    set window $pin
  } else {
    $window merge $pin
  }
}
set margin [dbu 10]
set window_x0 [expr {[$window xMin] - $margin}]
set window_y0 [expr {[$window yMin] - $margin}]
set window_x1 [expr {[$window xMax] + $margin}]
set window_y1 [expr {[$window yMax] + $margin}]
set keepout [list [dbu [expr {$block_x + $keepout_x0}]] [dbu [expr {$block_y + $keepout_y0}]] \
  [dbu [expr {$block_x + $keepout_x1}]] [dbu [expr {$block_y + $keepout_y1}]]]
lassign $keepout x0 y0 x1 y1
set pieces [list \
  [list $x0 $y0 $x1 $window_y0] [list $x0 $window_y1 $x1 $y1] \
  [list $x0 $window_y0 $window_x0 $window_y1] [list $window_x1 $window_y0 $x1 $window_y1]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  foreach piece $pieces {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece
  }
}
puts "keep-out window for the monitor's wires: [format {%.2f %.2f %.2f %.2f} \
  [ord::dbu_to_microns $window_x0] [ord::dbu_to_microns $window_y0] \
  [ord::dbu_to_microns $window_x1] [ord::dbu_to_microns $window_y1]]"

# chip pins
# Each neighbour faces the block pin that it drives or reads, on the die
# edge beyond it, so that the chip wire runs straight along the pin's track.
set block_box [$hard getBBox]
set die [$block getDieArea]
foreach iterm [$hard getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] != 1 } {
    error "net [$net getName] at u_block has [llength $bterms] chip ports"
  }
  set port [[lindex $bterms 0] getName]
  lassign [$iterm getAvgXY] found x y
  set gaps [list \
    west [expr {$x - [$block_box xMin]}] east [expr {[$block_box xMax] - $x}] \
    south [expr {$y - [$block_box yMin]}] north [expr {[$block_box yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set sx [ord::dbu_to_microns $x]
  set sy [ord::dbu_to_microns $y]
  switch $side {
    west { place_pin -pin_name $port -layer Metal3 -location "0 $sy" -pin_size {0.72 0.2} -force_to_die_boundary }
    east { place_pin -pin_name $port -layer Metal3 -location "$die_width $sy" -pin_size {0.72 0.2} -force_to_die_boundary }
    south { place_pin -pin_name $port -layer Metal2 -location "$sx 0" -pin_size {0.2 0.72} -force_to_die_boundary }
    north { place_pin -pin_name $port -layer Metal2 -location "$sx $die_height" -pin_size {0.2 0.72} -force_to_die_boundary }
  }
}

# monitor access and the buses across the block
# The west to east bus comes in on TopMetal2, as a chip's top-metal bus
# would, every second track between the straps.
lassign $::env(TRIAL_MONITOR_PINS_Y) monitor_pins_y
set index 0
foreach port {monitor_enable monitor_reset_n monitor_select[0] monitor_select[1] monitor_select[2] monitor_count} {
  place_pin -pin_name $port -layer Metal3 -location "0 [expr {$monitor_pins_y + 0.84 * $index}]" \
    -pin_size {0.72 0.2} -force_to_die_boundary
  incr index
}
lassign $::env(TRIAL_CROSS_Y) cross_y
lassign $::env(TRIAL_CROSS_X) cross_x
for {set bit 0} {$bit < 8} {incr bit} {
  set y [expr {$cross_y + 8.0 * $bit}]
  set x [expr {$cross_x + 1.92 * $bit}]
  place_pin -pin_name "cross_w\[$bit\]" -layer TopMetal2 -location "0 $y" -pin_size {4 2} -force_to_die_boundary
  place_pin -pin_name "cross_e\[$bit\]" -layer TopMetal2 -location "$die_width $y" -pin_size {4 2} -force_to_die_boundary
  place_pin -pin_name "cross_n\[$bit\]" -layer Metal2 -location "$x $die_height" -pin_size {0.2 0.72} -force_to_die_boundary
  place_pin -pin_name "cross_s\[$bit\]" -layer Metal2 -location "$x 0" -pin_size {0.2 0.72} -force_to_die_boundary
}

# chip power grid
# TopMetal2 straps 10 um wide, VDD 50 um above the block's south edge and
# every 200 um, VSS 100 um above each VDD strap, as the block's drop
# analysis assumes. Each strap meets the block's TopMetal1 straps of its
# own net through TopVia2. The chip's own TopMetal1 straps stay off the
# block, which a temporary blockage keeps them from.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set topmetal1 [$tech findLayer TopMetal1]
set fence [odb::dbObstruction_create $block $topmetal1 \
  [expr {[$block_box xMin] - [dbu 5]}] [expr {[$block_box yMin] - [dbu 5]}] \
  [expr {[$block_box xMax] + [dbu 5]}] [expr {[$block_box yMax] + [dbu 5]}]]

set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strap_pitch $::env(CHIP_STRAP_PITCH)
set strap_start [expr {$block_y + $::env(CHIP_STRAP_OFFSET)}]
set strap_offset [expr {$strap_start - $core_y - $strap_pitch * floor(($strap_start - $core_y) / $strap_pitch)}]
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid chip -layer TopMetal2 -width 10 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - 10}] \
  -offset $strap_offset -starts_with POWER
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
odb::dbObstruction_destroy $fence

# process monitor supply
# The monitor's supply pins lie under room that the block leaves in the
# keep-out: VDD under the chip's VDD strap, VSS under a short TopMetal2
# branch from the VSS strap north of the keep-out. Each pin rises through a
# stack of every via layer.
proc cut_array {name cut_layer size spacing enclosure width height} {
  set db [ord::get_db]
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set cut [$tech findLayer $cut_layer]
  set pitch [expr {$size + $spacing}]
  set columns [expr {int(($width - 2 * $enclosure + $spacing) / $pitch)}]
  set rows [expr {int(($height - 2 * $enclosure + $spacing) / $pitch)}]
  set params [odb::dbViaParams]
  $params setCutLayer $cut
  $params setBottomLayer [$cut getLowerLayer]
  $params setTopLayer [$cut getUpperLayer]
  $params setXCutSize [dbu $size]
  $params setYCutSize [dbu $size]
  $params setXCutSpacing [dbu $spacing]
  $params setYCutSpacing [dbu $spacing]
  foreach setting {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setting [dbu $enclosure]
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Cuts at the kit's spacing for three neighbours and more. Each array stays
# 0.5 um inside the pad, which leaves room for every enclosure.
proc supply_stack {net_name x0 y0 x1 y1 branch_top} {
  set db [ord::get_db]
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbSBox_create $swire [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
  }
  set width [expr {$x1 - $x0 - 1.0}]
  set height [expr {$y1 - $y0 - 1.0}]
  set x [dbu [expr {($x0 + $x1) / 2.0}]]
  set y [dbu [expr {($y0 + $y1) / 2.0}]]
  foreach {cut size spacing enclosure} {Via1 0.19 0.29 0.05 Via2 0.19 0.29 0.05 Via3 0.19 0.29 0.05 \
      Via4 0.19 0.29 0.05 TopVia1 0.42 0.42 0.42 TopVia2 0.9 1.06 0.5} {
    set via [cut_array monitor_${net_name}_$cut $cut $size $spacing $enclosure $width $height]
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  if { $branch_top > $y1 } {
    set middle [expr {($x0 + $x1) / 2.0}]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [dbu [expr {$middle - 2.0}]] [dbu $y0] \
      [dbu [expr {$middle + 2.0}]] [dbu $branch_top] STRIPE
  }
}

foreach mterm [$monitor_master getMTerms] {
  set name [$mterm getName]
  if { $name != "VDD" && $name != "VSS" } {
    continue
  }
  set box [$mterm getBBox]
  set x0 [expr {$monitor_x + [ord::dbu_to_microns [$box xMin]]}]
  set y0 [expr {$monitor_y + [ord::dbu_to_microns [$box yMin]]}]
  set x1 [expr {$monitor_x + [ord::dbu_to_microns [$box xMax]]}]
  set y1 [expr {$monitor_y + [ord::dbu_to_microns [$box yMax]]}]
  set branch_top 0
  if { $name == "VSS" } {
    # to the middle of the first VSS strap above the pin
    set first [expr {$block_y + $::env(CHIP_STRAP_OFFSET) + $strap_pitch / 2.0}]
    set branch_top [expr {$first + $strap_pitch * ceil(($y1 - $first) / $strap_pitch)}]
  }
  supply_stack $name $x0 $y0 $x1 $y1 $branch_top
  puts "monitor $name stack [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1]"
}

# TopMetal2 next to a strap
# The kit wants 5 um beside a TopMetal2 line wider than 5 um over a run of
# 50 um (TM2.bR), and the router knows only the 2 um spacing of the
# technology LEF. A blockage 3 um wide along each strap keeps the chip's
# wires 5 um away.
set topmetal2 [$tech findLayer TopMetal2]
set strap_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getTechLayer] != $topmetal2 || [$sbox getDY] < [dbu 9.99] || [$sbox getDX] < [dbu 50] } {
        continue
      }
      odb::dbObstruction_create $block $topmetal2 [$sbox xMin] [expr {[$sbox yMin] - [dbu 3]}] \
        [$sbox xMax] [expr {[$sbox yMin]}]
      odb::dbObstruction_create $block $topmetal2 [$sbox xMin] [$sbox yMax] \
        [$sbox xMax] [expr {[$sbox yMax] + [dbu 3]}]
      incr strap_count
    }
  }
}
puts "TopMetal2 straps with side blockages: $strap_count"

write_def $::env(TRIAL_DIR)/1_floorplan.def
