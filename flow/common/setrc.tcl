# ----------------------------------------------------------------------------
# setrc.tcl  Layer and wire parasitics for estimates
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trees run mostly on the wide upper layers, so their estimate takes
# M5 (19 ohm/um) in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
