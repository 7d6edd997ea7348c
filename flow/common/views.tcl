# ----------------------------------------------------------------------------
# views.tcl  Timing view and abstract of a placed partition
# ----------------------------------------------------------------------------

# One session holds one corner. With several loaded, every view would get
# the slow corner's clock-to-output and hide hold misses at the top.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The SDC has no driving cells, which the model would count into every arc.
read_sdc $::env(SDC)
source $::env(LAYER_PARASITICS_FILE)
if { [regexp {^[4-6]_} [file tail $::env(ODB)]] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set cell [[ord::get_db_block] getName]
write_timing_model -library_name $::env(LIBRARY) -cell_name $cell $::env(LIBERTY)

if { [info exists ::env(ABSTRACT)] && $::env(ABSTRACT) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
