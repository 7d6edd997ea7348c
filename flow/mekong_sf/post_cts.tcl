# ----------------------------------------------------------------------------
# post_cts.tcl  Clock alignment, port budgets and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_align.tcl]

proc clock_gap { clk_means } {
  # Mean arrival of clk less that of axi_clk, at the slow and fast corners
  lmap corner { slow fast } clk_mean $clk_means {
    expr { $clk_mean - [mean_clock_arrival axi_clk $corner] }
  }
}

# Constraints again
# The port budgets count from the mean clock arrival at the registers,
# which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance against the slices
# A slice's registers see the arrival at its clk pin plus the insertion
# delay of its own tree, which its timing view carries.
report_slice_clocks

# axi_clk alignment
# The clk registers wait below their taps for the slices' own trees, and
# the CSR's registers must wait as long. Stages are added at the axi_clk tap
# until the gap, taken over both corners, is under half a stage.
set clk_means [lmap corner { slow fast } { mean_clock_arrival clk $corner }]
set gap [clock_gap $clk_means]
utl::info FLW 861 [format "Before alignment axi_clk arrives %.1f ps (slow) and %.1f ps (fast) ahead of clk." {*}$gap]
set chain $::axi_tap
set stages 0
set stage_delay 0
while { [tcl::mathop::+ {*}$gap] > $stage_delay / 2 } {
  set chain [delay_stage $chain "axi_delay_[incr stages]"]
  detailed_placement
  estimate_parasitics -placement
  set last $gap
  set gap [clock_gap $clk_means]
  set stage_delay [expr { [tcl::mathop::+ {*}$last] - [tcl::mathop::+ {*}$gap] }]
}
utl::info FLW 862 [format "After %d stages axi_clk arrives %.1f ps (slow) and %.1f ps (fast) ahead of clk." \
  $stages {*}$gap]

# The mean arrivals moved, so the port budgets are read once more.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
