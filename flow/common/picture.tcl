# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed or routed design
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps would hide the cells, so they are left out.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
