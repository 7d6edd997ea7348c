# ----------------------------------------------------------------------------
# netlist_from_def.tcl  Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Physical-only cells carry no logic.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(VERILOG)
