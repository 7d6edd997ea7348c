# ----------------------------------------------------------------------------
# write_def.tcl  Copy a layout database into DEF and Verilog
# ----------------------------------------------------------------------------

read_db $::env(ODB)
write_def $::env(DEF)

# Taps carry no logic, so the netlist for the equivalence check leaves them out.
if { [info exists ::env(VERILOG)] } {
  set taps {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if { [string match TAPCELL* $master] } {
      lappend taps $master
    }
  }
  write_verilog -remove_cells $taps $::env(VERILOG)
}
