foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Vias keep the technology LEF's resistance per cut. The platform's setRC.tcl
# is not sourced, because its via values, which the router's database also
# holds, are a tenth of the kit's.
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
