foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# clk_core's nets above the leaf levels, the ones under the double-width
# rule, by the part of the tree they belong to: root and trunk, back-end
# gate, front-end gate, settings gates and free registers
set groups {clk_root_* 0 clk_trunk_* 0 clk_u_gate_back_* 1 clk_u_gate_front_* 2 clk_u_gate_a* 3 clk_free_* 4}
set ::clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  foreach {pattern group} $groups {
    if { [string match $pattern [$net getName]] } {
      lappend ::clock_nets [list [$net getName] $group]
      break
    }
  }
}
if { [llength $::clock_nets] == 0 } {
  error "clock_picture: no net under a non-default rule in $::env(DEF_FILE)"
}
puts "clock_picture: [llength $::clock_nets] nets drawn"

# highlights need the viewer, which runs here without a window
gui::show {
  foreach entry $::clock_nets {
    gui::highlight_net [lindex $entry 0] [lindex $entry 1]
  }
  save_image -width 1800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PNG_FILE)
} false
