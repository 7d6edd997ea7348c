# ----------------------------------------------------------------------------
# estimate_parasitics.tcl  Placement estimate of a DEF written as SPEF
# ----------------------------------------------------------------------------

# LEFS, LIBS, DEF, RC_SCRIPT and SPEF come from the caller.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC_SCRIPT)
estimate_parasitics -placement -spef_file $::env(SPEF)
