# Hold on the routed block, after the balance (specification, "Clock
# distribution"): the balance moves taps by a few tens of ps, which the hold
# margin of the earlier repairs may not cover at the SRAM inputs. Hold cells
# go in against an extraction with the rules of each sign-off corner, every
# other cell held, and only the nets they touch are routed again.
set block [ord::get_db_block]
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
  set spef [file join $::env(RESULTS_DIR) hold_eco_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
set before [sta::worst_slack_cmd min]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# every net of a new or resized cell is routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      lappend nets [$iterm getNet]
    }
  }
}
global_connect
foreach net [lsort -unique $nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 974 [format "routed hold repair: worst hold slack %.3f ns before, %d cells added or resized" \
  $before $changed]
