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
# A routed picture names the layers of its wiring in SHOW_LAYERS.
set shown [expr { [info exists ::env(SHOW_LAYERS)] ? $::env(SHOW_LAYERS) : {} }]
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] in { ROUTING CUT } && [$layer getName] ni $shown } {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE)
