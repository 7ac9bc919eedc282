# Picture of the placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply grid would hide the cells.
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
