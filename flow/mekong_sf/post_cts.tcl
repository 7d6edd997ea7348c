# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets after the tree, then timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance against the slices
# A slice's registers see the arrival at its clk pin plus the insertion
# delay of its own tree, which its timing view carries.
foreach pin [get_pins -hierarchical */clk] {
  if { [get_property [get_cells -of_objects $pin] ref_name] == $::env(TOP_SLICE_MASTER) } {
    puts [format "Clock arrival at %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max]]
  }
}
report_clock_skew -setup

repair_timing_helper
detailed_placement
