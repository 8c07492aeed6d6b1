foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the whole die, supplies shown
set width [expr { [info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 2000 }]
save_image -width $width -display_option {Misc/Instances/Pins false} $::env(PNG_FILE)

# the keep-out with the monitor's stacks and the block's wires round it
if { [info exists ::env(ZOOM_BOX)] } {
  save_image -area $::env(ZOOM_BOX) -width 1400 -display_option {Misc/Instances/Pins false} $::env(ZOOM_FILE)
}
