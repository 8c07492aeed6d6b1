# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands, before any repair sees them.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# Cells on paths with room to spare take smaller sizes first, for power,
# keeping POWER_SETUP_MARGIN of setup slack; the repair then restores setup
# and hold.
repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# decoupling
# Decap cells go in now, ahead of routing, because cells added after the
# router can break the kit's Metal1 spacing to its wires. The drop analysis
# only ranks the sites; the target is set in flow/config.mk.
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells $::env(DECAP_CELLS)
global_connect
check_placement -verbose
