# ----------------------------------------------------------------------------
# pins.tcl  Lane ports on the slices, other ports under the spine
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]

# Lane ports
# Each lane port lies on the slice pin that its net reaches, with the same
# layer and shape: lane_*_in under the south row, lane_*_out over the north.
# Its net is kept as it is, because the port has no room for a cell.
set lane_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match lane_* $name] } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] != $master } {
    utl::error FLW 811 "Lane port $name does not reach exactly one slice pin."
  }
  set slice_pin [lindex $iterms 0]
  set box [$slice_pin getBBox]
  set edge [expr { [$bterm getIoType] == "INPUT" ? [$die yMin] : [$die yMax] }]
  if { [$box yMin] > $edge || [$box yMax] < $edge } {
    utl::error FLW 812 "Lane port $name: slice pin [[$slice_pin getInst] getName]/[[$slice_pin getMTerm] getName]\
      does not touch the die edge."
  }
  set layer [[[lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
    -pin_size [list [expr { double([$box dx]) / $dbu }] [expr { double([$box dy]) / $dbu }]]
  set port_box [$bterm getBBox]
  if { [$port_box xMin] != [$box xMin] || [$port_box xMax] != [$box xMax] } {
    utl::error FLW 819 "Lane port $name landed off its slice pin."
  }
  [$bterm getNet] setDoNotTouch 1
  lappend lane_ports $name
}
utl::info FLW 813 "[llength $lane_ports] lane ports placed on the slices' lane pins."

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
