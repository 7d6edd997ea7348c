# ----------------------------------------------------------------------------
# spine_release.tcl  Lift the spine's density cap after global placement
# ----------------------------------------------------------------------------

# The cap guides the global placer only. The legalizer reads any blockage
# as a keep-out and would reject the taps beneath it.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
utl::info FLW 817 "$lifted density caps lifted."
