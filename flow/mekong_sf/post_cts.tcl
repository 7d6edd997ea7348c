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

# Slices against the spine
# The tree builder levels the spine's registers with the latest registers
# inside the slices, so the slices' registers as a whole are clocked ahead
# of the spine's. Left so until routing, the hold repair pads every path out
# of a slice for that lead, the lane outputs and the paths into the spine
# among them, and the lead grows in routing, since the deep spine trees
# slow down more than the slices' branches. Each slice's leaf clock buffer
# therefore gets stages now, as many as bring the slices' mean register
# arrival (clk pin plus the view's mean insertion) nearest the spine's at
# the fast corner, where flat hold binds. A stage costs about twice as much
# at the slow corner, where the slices then come out a little later than
# the spine after routing (run 040: 8.7 ps later at SS, 15.9 ps ahead at
# FF).
set slice_pins [concat {*}[lmap row { 0 1 2 3 } { slice_clock_pins $row }]]
set slice_gaps {}
set slice_stage_delays {}
foreach corner { slow fast } {
  set file [open $::env(SLICE_VIEWS)/sf_slice_$corner.insertion]
  set insertion [lindex [read $file] 1]
  close $file
  set slices [expr { [tcl::mathop::+ {*}[lmap pin $slice_pins { pin_arrival $pin $corner }]] \
    / [llength $slice_pins] + $insertion }]
  lappend slice_gaps [expr { [mean_clock_arrival clk $corner] - $slices }]
  lappend slice_stage_delays [expr { [pin_arrival [get_pins axi_delay_2/Y] $corner] \
    - [pin_arrival [get_pins axi_delay_1/Y] $corner] }]
}
utl::info FLW 876 [format "Slice registers clocked %.1f ps (slow) and %.1f ps (fast) ahead of the spine's." \
  {*}$slice_gaps]
set slice_stages [expr { max(0, round([lindex $slice_gaps 1] / [lindex $slice_stage_delays 1])) }]
foreach pin $slice_pins {
  set number [regsub -all {\D} [get_full_name [get_cells -of_objects $pin]] ""]
  for { set index 1 } { $index <= $slice_stages } { incr index } {
    leaf_stage $pin "slice${number}_lead_$index"
  }
}
if { $slice_stages > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
report_slice_clocks
utl::info FLW 877 "$slice_stages stages ahead of each slice's leaf clock buffer after the tree."

# The mean arrivals moved, so the port budgets are read once more.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
