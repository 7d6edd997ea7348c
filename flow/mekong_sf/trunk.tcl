# ----------------------------------------------------------------------------
# trunk.tcl  Clock trunk up the spine with one tap per slice row
# ----------------------------------------------------------------------------

proc trunk_buffer { name input_net x y } {
  # One trunk buffer, placed and kept, driving a net of its own name.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output_net
}

proc trunk_run { name input_net x y_from y_to } {
  # Buffers at most one step apart from y_from to y_to, the last at y_to.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr { $::env(TOP_TRUNK_STEP) * $dbu }]
  set count [expr { max(1, int(ceil(abs($y_to - $y_from) / $step))) }]
  set net $input_net
  for { set i 1 } { $i <= $count } { incr i } {
    set y [expr { $y_from + ($y_to - $y_from) * $i / $count }]
    set net [trunk_buffer "${name}_$i" $net $x $y]
  }
  return $net
}

proc gated_nets { net } {
  # Clock nets behind the clock gates that this net feeds.
  set found {}
  foreach iterm [$net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if { $gated != "NULL" && [$iterm isInputSignal] && [$gated getNet] != "NULL" } {
      lappend found [[$gated getNet] getName] {*}[gated_nets [$gated getNet]]
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_master [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]
set row_height [$slice_master getHeight]
set x_middle [expr { [$die xMin] + [$slice_master getWidth] + round($::env(TOP_SPINE) * $dbu) / 2 }]

# Sinks of clk
set root_port [$block findBTerm clk]
set root_net [$root_port getNet]
set sinks [$root_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Trunk
# The trunk runs from the port to the middle of the spine, splits there to
# the quarter points and again to the middle of each slice row, so the four
# taps lie at the same depth and the same wire length from the port.
set y_port [expr { [$die yMin] }]
set middle [trunk_run clk_trunk $root_net $x_middle $y_port [expr { [$die yMin] + 2 * $row_height }]]
set taps {}
foreach half { 0 1 } {
  set y_quarter [expr { [$die yMin] + (2 * $half + 1) * $row_height }]
  set quarter [trunk_run clk_trunk_q$half $middle $x_middle [expr { [$die yMin] + 2 * $row_height }] $y_quarter]
  foreach side { 0 1 } {
    set row [expr { 2 * $half + $side }]
    set y_tap [expr { [$die yMin] + $row * $row_height + $row_height / 2 }]
    lappend taps [trunk_run clk_tap$row $quarter $x_middle $y_quarter $y_tap]
  }
}

# Taps
# Each tap feeds the two slices of its row and the spine's sinks in the
# band of that row. The clock tree is built below the taps only.
set counts {0 0 0 0}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set row [expr { min(3, max(0, (([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $row_height)) }]
  $iterm connect [lindex $taps $row]
  lset counts $row [expr { [lindex $counts $row] + 1 }]
}

set tree_nets {}
foreach tap $taps {
  lappend tree_nets [$tap getName] {*}[gated_nets $tap]
}
foreach port { axi_clk tck } {
  set net [[$block findBTerm $port] getNet]
  lappend tree_nets [$net getName] {*}[gated_nets $net]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
utl::info FLW 851 "Trunk taps with $counts sinks from south to north; trees on [llength $tree_nets] nets."
