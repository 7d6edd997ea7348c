# ----------------------------------------------------------------------------
# scan.tcl  First placement and scan stitching of the slice
# ----------------------------------------------------------------------------

# A quick placement without timing gives the flops the places that order the
# chains. The timing-driven placement that follows starts afresh.
global_placement -skip_io -density [place_density_with_lb_addon]

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
