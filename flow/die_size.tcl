set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    continue
  }
  if { [regexp {^sg13g2_(df\w+)$} [$master getName] -> flop] } {
    set twin [$db findMaster sg13g2_s$flop]
    if { $twin == "NULL" } {
      utl::error FLW 901 "[$inst getName]: [$master getName] has no scan twin"
    }
    set master $twin
    incr flops
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# core of the planned utilization less the keep-out
set site "NULL"
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin_x [expr { ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height }]
set ratio $::env(FLOORPLAN_ASPECT_RATIO)
set keepout_area [expr { $::env(KEEPOUT_SIZE) ** 2 }]
set target [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set need [expr { ($cell_area + $macro_area) / $target + $keepout_area }]

# (ratio * h - 2 mx) (h - 2 my) = need, solved for the die height h
set b [expr { -2.0 * ($margin_x + $ratio * $margin_y) }]
set c [expr { 4.0 * $margin_x * $margin_y - $need }]
set height [expr { (-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio) }]

set rows [expr { int(ceil(($height - 2.0 * $margin_y) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set height [expr { $core_height + 2.0 * $margin_y }]
set sites [expr { int(round(($ratio * $height - 2.0 * $margin_x) / $site_width)) }]

# a frozen outline overrides the sizing
if { [info exists ::env(FROZEN_CORE_ROWS)] } {
  utl::info FLW 903 [format "sized for the netlist: %d rows of %d sites; frozen: %d rows of %d sites" \
    $rows $sites $::env(FROZEN_CORE_ROWS) $::env(FROZEN_CORE_SITES)]
  set rows $::env(FROZEN_CORE_ROWS)
  set sites $::env(FROZEN_CORE_SITES)
  set core_height [expr { $rows * $row_height }]
  set height [expr { $core_height + 2.0 * $margin_y }]
}
set core_width [expr { $sites * $site_width }]
set width [expr { $core_width + 2.0 * $margin_x }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area) }]
set report [open $::env(REPORTS_DIR)/2_1_die_size.rpt w]
puts $report [format "cells after scan replacement  %12.1f um2 (%d flops as scan flops)" $cell_area $flops]
puts $report [format "macros                        %12.1f um2" $macro_area]
puts $report [format "keep-out                      %12.1f um2" $keepout_area]
puts $report [format "die                           %.3f x %.3f um (ratio %.4f)" $width $height [expr { $width / $height }]]
puts $report [format "core                          %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]
puts $report [format "utilization                   %.2f %% (target %s %%)" $utilization $::env(FLOORPLAN_UTILIZATION)]
close $report
utl::info FLW 902 [format "die %.3f x %.3f um, utilization %.2f %%" $width $height $utilization]
