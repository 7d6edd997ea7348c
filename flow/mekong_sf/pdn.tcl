# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
# Rails and M5 and M6 straps feed the spine's rows. M7, M8 and M9 run over
# the whole block, and the M9 straps are the block's supply pins, under
# the bumps.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
foreach layer { M5 M6 M7 M8 M9 } {
  lassign $::env(TOP_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid block -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch $::env(TOP_V6_CUT_PITCH)
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch $::env(TOP_V8_CUT_PITCH)

# Slice grid
# The slices' supply pins are their M6 straps, which the M7 straps reach
# through V6. The halo keeps the spine's own M5 and M6 straps a channel
# away from the slice's east and west edges. Along the south and north
# edges it is shorter, so that the strips keep a pair of M6 straps, and
# the M5 straps there end short of the lane pins.
set channel $::env(TOP_CHANNEL)
set lane_halo $::env(TOP_LANE_HALO)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(TOP_SLICE_MASTER) \
  -halo [list $channel $lane_halo $channel $lane_halo]

# Each slice draws its current through the grid above it, so the slices
# get M7 straps of their own, at twice the block's density, in place of the
# block's there.
lassign $::env(TOP_SLICE_M7_STRAPS) width spacing pitch offset
add_pdn_stripe -grid slices -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $::env(TOP_V6_CUT_PITCH)
add_pdn_connect -grid slices -layers {M7 M8}
