# ----------------------------------------------------------------------------
# pins.tcl  Lane ports by the slices, other ports under the spine
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]

# Lane ports
# Each lane port lies on the die edge straight below (lane_*_in) or above
# (lane_*_out) the slice pin that its net reaches, on the nearest M3 track.
# M3 carries no supply strap in the strips, so every port keeps its slice
# pin's place in the order. The port meets a buffer in the strip
# (port_buffers.tcl).
set lane_layer [[[ord::get_db] getTech] findLayer $::env(TOP_LANE_PORT_LAYER)]
set lane_grid [$block findTrackGrid $lane_layer]
lassign [$lane_grid getGridPatternX 0] track_origin track_count track_step
set lane_width [$lane_layer getWidth]
set lane_length [expr { round($::env(TOP_LANE_PORT_LENGTH) * $dbu) }]
set lane_ports {}
set lane_tracks {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match lane_* $name] } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] != $master } {
    utl::error FLW 811 "Lane port $name does not reach exactly one slice pin."
  }
  set box [[lindex $iterms 0] getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set track [expr { round(double($middle - $track_origin) / $track_step) }]
  set x [expr { $track_origin + $track * $track_step }]
  set edge [expr { [$bterm getIoType] == "INPUT" ? "south" : "north" }]
  if { [dict exists $lane_tracks $edge $track] } {
    utl::error FLW 812 "Lane ports $name and [dict get $lane_tracks $edge $track] share an $::env(TOP_LANE_PORT_LAYER) track."
  }
  dict set lane_tracks $edge $track $name
  set y [expr { $edge == "south" ? [$die yMin] + $lane_length / 2 : [$die yMax] - $lane_length / 2 }]
  place_pin -pin_name $name -layer $::env(TOP_LANE_PORT_LAYER) \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -pin_size [list [expr { double($lane_width) / $dbu }] [expr { double($lane_length) / $dbu }]]
  set port_box [$bterm getBBox]
  if { [$port_box xMin] + [$port_box xMax] != 2 * $x
       || ($edge == "south" && [$port_box yMin] != [$die yMin])
       || ($edge == "north" && [$port_box yMax] != [$die yMax]) } {
    utl::error FLW 819 "Lane port $name landed off its place on the $edge edge."
  }
  lappend lane_ports $name
}
utl::info FLW 813 "[llength $lane_ports] lane ports placed on the die edges below and above the slices."

# Spine edge
set spine_low [expr { [$die xMin] + [$master getWidth] }]
set spine_high [expr { $spine_low + round($::env(TOP_SPINE) * $dbu) }]
set spine_middle [expr { ($spine_low + $spine_high) / 2.0 / $dbu }]
set margin [expr { round($::env(TOP_PORT_MARGIN) * $dbu) }]
set low [expr { double($spine_low + $margin) / $dbu }]
set high [expr { double($spine_high - $margin) / $dbu }]

# The clock enters in the middle of the spine, at the foot of its trunk.
place_pin -pin_name clk -layer [lindex $::env(TOP_PORT_LAYERS) end] -force_to_die_boundary \
  -location [list $spine_middle [expr { double([$die yMin]) / $dbu }]]

# Other ports, ordered by the placer along the south edge of the spine
set names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $low $high]
place_pins -hor_layers M4 -ver_layers $::env(TOP_PORT_LAYERS)

# Check
set outside {}
set left $spine_high
set right $spine_low
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $lane_ports [$bterm getName]] >= 0 } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box yMin] != [$die yMin] || [$box xMin] < $spine_low || [$box xMax] > $spine_high } {
    lappend outside [$bterm getName]
  }
  set left [expr { min($left, [$box xMin]) }]
  set right [expr { max($right, [$box xMax]) }]
}
if { [llength $outside] > 0 } {
  utl::error FLW 814 "[llength $outside] ports lie off the spine's south edge: [lrange $outside 0 9]"
}
utl::info FLW 815 [format "%d ports on the south edge from %.3f to %.3f um, spine %.3f to %.3f um." \
  [expr { [llength [$block getBTerms]] - [llength $lane_ports] }] \
  [expr { double($left) / $dbu }] [expr { double($right) / $dbu }] \
  [expr { double($spine_low) / $dbu }] [expr { double($spine_high) / $dbu }]]
