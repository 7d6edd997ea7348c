# ----------------------------------------------------------------------------
# tracks.tcl  Routing tracks laid from each slice row
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The slices' pins on the horizontal layers lie on the slice's own tracks.
# A slice row begins at a multiple of the slice height, which is no multiple
# of those pitches, so the pins of the upper rows would fall between the
# top's tracks. Each row band therefore gets the layer's tracks laid afresh
# from its own lower edge. At a band's upper edge the gap to the next track
# is at least one pitch.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set height [[[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)] getHeight]
set rows [expr { [$die dy] / $height }]

foreach layer_name $::env(TOP_SLICE_PIN_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set across {}
  for { set i 0 } { $i < [$grid getNumGridPatternsX] } { incr i } {
    lappend across [$grid getGridPatternX $i]
  }
  lassign [$grid getGridPatternY 0] offset count step
  odb::dbTrackGrid_destroy $grid

  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $across {
    $grid addGridPatternX {*}$pattern
  }
  for { set row 0 } { $row < $rows } { incr row } {
    set origin [expr { [$die yMin] + $row * $height + $offset }]
    if { $row < $rows - 1 } {
      set count [expr { $height / $step }]
    } else {
      set count [expr { ([$die yMax] - 1 - $origin) / $step + 1 }]
    }
    $grid addGridPatternY $origin $count $step
  }
  utl::info FLW 811 "$layer_name tracks laid in $rows bands from the slice rows."
}
