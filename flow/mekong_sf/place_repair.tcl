# ----------------------------------------------------------------------------
# place_repair.tcl  Setup repair after detailed placement
# ----------------------------------------------------------------------------

# The paths between the slices, the arbiters and the south ports are mostly
# wire, and the drivers that global placement left on them are too weak.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
