# ----------------------------------------------------------------------------
# check_grid.tcl  Stop on a supply net that is not connected
# ----------------------------------------------------------------------------

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    check_power_grid -net [$net getName] -floorplanning \
      -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
  }
}
