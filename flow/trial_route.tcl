foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_def $::env(TRIAL_DIR)/1_floorplan.def
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(TRIAL_THREADS)

# cells of the chip: the bus buffers, then buffers on the long wires
global_placement -density 0.3 -pad_left 1 -pad_right 1

# Each bus buffer stands at the bus's own chip pin, so that the bus wire
# itself runs across the block.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  foreach {inst_name port dx dy} [list u_cross_east_$bit "cross_w\[$bit\]" 30 0 u_cross_south_$bit "cross_n\[$bit\]" 0 -30] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    [$block findInst $inst_name] setLocation [expr {[$box xMin] + [ord::microns_to_dbu $dx]}] \
      [expr {[$box yMin] + [ord::microns_to_dbu $dy]}]
  }
}
detailed_placement
estimate_parasitics -placement
repair_design

# Cells of the chip stand alone in empty rows. Three free sites on each side
# keep two cells' NWells apart by the kit's spacing (NW.b), or let them abut.
set_placement_padding -global -left 3 -right 3
detailed_placement
check_placement -verbose
report_design_area

write_def $::env(TRIAL_DIR)/2_place.def

# Outside the block the chip routes on every layer; the block's abstract
# decides what it may use over the block.
set_routing_layers -signal Metal2-TopMetal2
global_route -verbose -congestion_iterations 50 \
  -guide_file $::env(TRIAL_DIR)/route.guide \
  -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt
write_def $::env(TRIAL_DIR)/3_global.def

detailed_route -output_drc $::env(TRIAL_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(TRIAL_DIR)/antenna.rpt

write_def $::env(TRIAL_DIR)/4_route.def
write_verilog $::env(TRIAL_DIR)/trial_chip.v
