# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands, before any repair sees them.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
