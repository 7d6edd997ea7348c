# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of the placed top
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The slices' obstructions and the straps would cover the spine, so every
# layer is hidden. The slices show as named blocks, and the spine's cells
# as a density map, since single cells are too small to draw at this size.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] in { ROUTING CUT } } {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE)
