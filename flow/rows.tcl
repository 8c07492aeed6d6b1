# A row piece shorter than the TopMetal1 strap pitch (75.6 um) may miss the
# straps of one net, which would leave its rails floating.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 75.6

# no rows in a hard placement blockage of the block's own
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] != "NULL" || [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
         || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin] } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set y [$row_box yMin]
    set west_sites [expr { ([$box xMin] - [$row_box xMin]) / $spacing }]
    set east_sites [expr { ([$row_box xMax] - [$box xMax]) / $spacing }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site [$row_box xMin] $y $orient HORIZONTAL $west_sites $spacing
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site [$box xMax] $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
