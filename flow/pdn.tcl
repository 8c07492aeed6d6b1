add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails rise straight to TopMetal1, which carries the supply pins. Metal5
# stays over the macros only, because a strap there over the cells blocks
# the via stacks of the other net's rails beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells $::env(MACRO_CELLS) -voltage_domains CORE \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid macros -layer Metal5 -width 1.8 -pitch 30.24 -offset 7.56
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
