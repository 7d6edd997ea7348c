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
set cap_low [expr { [$die yMin] + $::env(TOP_PORT_ROWS) * [$master getHeight] }]
create_blockage -max_density $::env(TOP_UPPER_DENSITY) -region [list \
  [expr { double($spine_low) / $dbu }] [expr { double($cap_low) / $dbu }] \
  [expr { double($spine_high) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
utl::info FLW 816 [format "Spine above %.1f um capped at %s%% density." \
  [expr { double($cap_low) / $dbu }] $::env(TOP_UPPER_DENSITY)]
