# ----------------------------------------------------------------------------
# pins.tcl  Spine-facing pins of the slice
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Band between the banks
# The RAM rows block M4 at the east edge, so every other pin goes on that
# edge between them, where the pipeline and the tracker sit.
set height [[[ord::get_db] findMaster $::env(SLICE_RAM_MASTER)] getHeight]
set margin [expr { round($::env(SLICE_PIN_MARGIN) * $dbu) }]
set low [expr { double([$core yMin] + $height + $margin) / $dbu }]
set high [expr { double([$core yMax] - $height - $margin) / $dbu }]

set names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $low $high]
place_pins -hor_layers {M4 M6} -ver_layers M5
utl::info FLW 741 [format "%d pins on the east edge from %.1f to %.1f um." \
  [llength $names] $low $high]
