# ----------------------------------------------------------------------------
# spine_release.tcl  Lift the spine's placement guides after global placement
# ----------------------------------------------------------------------------

# The density cap and the port band guide the global placer only. The
# legalizer reads a blockage as a keep-out and would reject the taps beneath
# it, and every placer keeps cells that belong to no group out of a region,
# so the port buffers and the clock tree of the band could not stand in it.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 817 "$lifted density caps and $released regions lifted."
