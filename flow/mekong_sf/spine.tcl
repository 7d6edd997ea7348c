# ----------------------------------------------------------------------------
# spine.tcl  Density cap over the spine above the port logic
# ----------------------------------------------------------------------------

# The decision ports, the request ports and the arbiters' output stages must
# sit near the south edge, within reach of the port budgets, but the pull of
# the slices along the whole spine would draw them to its middle. The spine
# above the lower slice rows therefore takes cells only up to a low density,
# enough for the spine registers of the upper rows and the repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]

set spine_low [expr { [$die xMin] + [$master getWidth] }]
set spine_high [expr { $spine_low + round($::env(TOP_SPINE) * $dbu) }]
set cap_low [expr { [$die yMin] + round($::env(TOP_LANE_STRIP) * $dbu) + $::env(TOP_PORT_ROWS) * [$master getHeight] }]
create_blockage -max_density $::env(TOP_UPPER_DENSITY) -region [list \
  [expr { double($spine_low) / $dbu }] [expr { double($cap_low) / $dbu }] \
  [expr { double($spine_high) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
utl::info FLW 816 [format "Spine above %.1f um capped at %s%% density." \
  [expr { double($cap_low) / $dbu }] $::env(TOP_UPPER_DENSITY)]

# Port registers
# The decision output registers take decN_ready late in the cycle and drive
# decN_data early in the next, and both budgets count from the mean clock
# arrival, which after the tree carries the derates of the whole trunk. The
# placer sees neither at this point and would leave the registers with the
# arbiters, about 270 um north. A region keeps them beside the ports.
set band_high [expr { [$die yMin] + round($::env(TOP_PORT_BAND) * $dbu) }]
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region $spine_low [$die yMin] $spine_high $band_high
set group [odb::dbGroup_create $region port_registers]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(TOP_PORT_REGISTERS) {
    if { [string match $pattern $name] } {
      $group addInst $inst
      incr members
      break
    }
  }
}
if { $members == 0 } {
  utl::error FLW 818 "No instance matches TOP_PORT_REGISTERS."
}
utl::info FLW 819 [format "%d port registers kept below %.1f um." $members \
  [expr { double($band_high) / $dbu }]]
