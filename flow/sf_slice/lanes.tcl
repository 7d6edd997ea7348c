# ----------------------------------------------------------------------------
# lanes.tcl  Lane and clock pins of the slice
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Lane bits
set lane_count 0
while { [$block findBTerm "lane_in\[$lane_count\]"] != "NULL" } {
  if { [$block findBTerm "lane_out\[$lane_count\]"] == "NULL" } {
    utl::error FLW 721 "lane_in\[$lane_count\] has no lane_out."
  }
  incr lane_count
}
if { $lane_count == 0 || [$block findBTerm "lane_out\[$lane_count\]"] != "NULL" } {
  utl::error FLW 722 "lane_in and lane_out differ in width."
}

# Free M5 tracks
# A track is free when it stays clear of the M5 straps by at least one pitch,
# so that a lane runs straight from its south pin to its north pin.
lassign $::env(SLICE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set layer [$tech findLayer M5]
set clearance [$layer getPitch]
set strap_width [expr { round($strap_width * $dbu) }]
set strap_spacing [expr { round($strap_spacing * $dbu) }]
set strap_pitch [expr { round($strap_pitch * $dbu) }]
set strap_start [expr { [$core xMin] + round($strap_offset * $dbu) }]
set pair_width [expr { 2 * $strap_width + $strap_spacing }]
set edge_margin [expr { round($::env(SLICE_LANE_MARGIN) * $dbu) }]
set free {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if { $x < [$core xMin] + $edge_margin || $x > [$core xMax] - $edge_margin } {
    continue
  }
  set phase [expr { ($x - $strap_start) % $strap_pitch }]
  if { $phase < $pair_width + $clearance || $phase > $strap_pitch - $clearance } {
    continue
  }
  lappend free $x
}
if { [llength $free] < $lane_count } {
  utl::error FLW 723 "[llength $free] free M5 tracks for $lane_count lanes."
}

# Lane pins
# Bit i enters on the south edge and leaves on the north edge at the same x,
# so stacked slices abut. The bits are spread evenly over the free tracks.
set step [expr { double([llength $free]) / $lane_count }]
for { set bit 0 } { $bit < $lane_count } { incr bit } {
  set x [expr { double([lindex $free [expr { int($bit * $step) }]]) / $dbu }]
  place_pin -pin_name "lane_in\[$bit\]" -layer M5 \
    -location [list $x [expr { double([$die yMin]) / $dbu }]] -force_to_die_boundary
  place_pin -pin_name "lane_out\[$bit\]" -layer M5 \
    -location [list $x [expr { double([$die yMax]) / $dbu }]] -force_to_die_boundary
}
set first [lindex $free 0]
set last [lindex $free [expr { int(($lane_count - 1) * $step) }]]
utl::info FLW 724 [format "%d lanes on M5 from %.3f to %.3f um." $lane_count \
  [expr { double($first) / $dbu }] [expr { double($last) / $dbu }]]

# Clock pin, east edge, halfway up
place_pin -pin_name clk -layer M4 -force_to_die_boundary \
  -location [list [expr { double([$die xMax]) / $dbu }] \
    [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]]
