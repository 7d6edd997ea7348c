# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the slice
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails with M2 over them, M5 and M6 straps over the whole slice. The M6
# straps are the block's supply pins, for the top's M7 straps to land on.
lassign $::env(SLICE_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(SLICE_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tag RAM grid
# The RAMs' supply pins are M4 bars across their full width, which the M5
# straps above them reach through V4.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $::env(SLICE_RAM_MASTER) \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid rams -layers {M4 M5}
