# ----------------------------------------------------------------------------
# global_place.tcl  Steps after the timing-driven global placement
# ----------------------------------------------------------------------------

set here [file dirname [info script]]
source [file join $here spine_release.tcl]
source [file join $here port_buffers.tcl]
