# ----------------------------------------------------------------------------
# setrc.tcl  Layer parasitics of the top, up to M9
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common setrc.tcl]

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
