foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width [expr { [info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 1800 }]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PNG_FILE)
