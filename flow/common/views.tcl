# ----------------------------------------------------------------------------
# views.tcl  Timing view and abstract of a partition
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

# Parasitics by stage
# A routed database is extracted, so that the clock latency in the view is
# that of the routed tree. The top's tree is balanced against it.
set stage [file tail $::env(ODB)]
if { [regexp {^[4-6]_} $stage] } {
  set_propagated_clock [all_clocks]
}
if { [regexp {^(5_2|5_3|5_route|6_)} $stage] } {
  set spef [file rootname $::env(LIBERTY)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Mean register arrival
# The level above sets its own registers against this mean, which the
# view's clock tree paths bound but do not give.
if { [info exists ::env(INSERTION)] && $::env(INSERTION) != "" } {
  set ::clock_tree_built 1
  set insertion [open $::env(INSERTION) w]
  puts $insertion [format "clk %.3f" [mean_clock_arrival clk]]
  close $insertion
}

set cell [[ord::get_db_block] getName]
write_timing_model -library_name $::env(LIBRARY) -cell_name $cell $::env(LIBERTY)

if { [info exists ::env(ABSTRACT)] && $::env(ABSTRACT) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
