# Picture of the clock trees above the leaves

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Only the clock nets on M5 to M7 are drawn: the trunk, the branches and the bank feeds.
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Reset false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
