# ----------------------------------------------------------------------------
# tracks.tcl  Routing tracks laid from each slice row
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The slices' pins on the horizontal layers lie on the slice's own tracks.
# A slice row begins at the south strip plus a multiple of the slice
# height, which is no multiple of those pitches, so the pins would fall
# between the top's tracks. Each band (the south strip, the four slice rows
# and the north strip) therefore gets the layer's tracks laid afresh from
# its own lower edge. At a band's upper edge the gap to the next track is
# at least one pitch.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set height [[[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)] getHeight]
set strip [expr { round($::env(TOP_LANE_STRIP) * $dbu) }]
set edges [list [$die yMin]]
for { set row 0 } { $row < 5 } { incr row } {
  lappend edges [expr { [$die yMin] + $strip + $row * $height }]
}
lappend edges [$die yMax]
set bands [expr { [llength $edges] - 1 }]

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
  for { set band 0 } { $band < $bands } { incr band } {
    set origin [expr { [lindex $edges $band] + $offset }]
    if { $band < $bands - 1 } {
      set count [expr { ([lindex $edges $band+1] - [lindex $edges $band]) / $step }]
    } else {
      set count [expr { ([$die yMax] - 1 - $origin) / $step + 1 }]
    }
    $grid addGridPatternY $origin $count $step
  }
  utl::info FLW 811 "$layer_name tracks laid in $bands bands from the strips and slice rows."
}
