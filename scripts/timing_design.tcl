# ----------------------------------------------------------------------------
# timing_design.tcl  Slice alone or the flat block, ready for timing
# ----------------------------------------------------------------------------

# LEVEL (slice or top), MODE, LIBS, SLICE_NETLIST, SLICE_SPEF, and for the
# top TOP_NETLIST and TOP_SPEF, come from the caller. TREE is 1 once the
# level's clock tree is built.

set constraint_root [file normalize [file join [file dirname [info script]] .. constraints]]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
if { $::env(LEVEL) == "top" } {
  read_verilog $::env(TOP_NETLIST)
  link_design mekong_sf
} else {
  link_design sf_slice
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built.
if { $::env(TREE) } {
  set ::clock_tree_built 1
}
if { $::env(LEVEL) == "top" } {
  read_sdc [file join $constraint_root mekong_sf $::env(MODE).sdc]

  # The slices' clk and tck crossings and the typical-only macro's derate
  # are constrained at the slice's level, so they are added here for the
  # paths that the slices' timing views hide from the top.
  set clk_period [expr { $::env(MODE) == "shift" ? 10000 : 937 }]
  set tck_period 20000
  source [file join $constraint_root sf_slice async.sdc]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
} else {
  read_sdc [file join $constraint_root sf_slice $::env(MODE).sdc]
}

if { $::env(TREE) } {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Parasitics
# ============================================================================

if { $::env(LEVEL) == "top" } {
  set slices [get_cells -hierarchical -filter "ref_name == sf_slice"]
  if { [llength $slices] != 8 } {
    error "[llength $slices] slice instances linked, 8 expected"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
} else {
  read_spef $::env(SLICE_SPEF)
}
