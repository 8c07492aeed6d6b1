foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# the model carries the tree's own latency, and the top adds its source
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(MODEL_NAME) $::env(VIEW_LIB)
