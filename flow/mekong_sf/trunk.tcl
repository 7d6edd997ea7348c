# ----------------------------------------------------------------------------
# trunk.tcl  Clock trunk up the spine with one tap per slice row
# ----------------------------------------------------------------------------

proc trunk_buffer { name input_net x y } {
  # One trunk buffer, placed and kept. Its output net takes the buffer's
  # name with _out, since a netlist may not give a net and a cell one name.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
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
  set count [expr { max(1, int(ceil(abs($y_to - $y_from) / double($step)))) }]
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
set row_base [expr { [$die yMin] + round($::env(TOP_LANE_STRIP) * $dbu) }]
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
# A first buffer stands at the port, so that the port's driver sees no
# long wire.
set y_port [expr { [$die yMin] }]
set root_net [trunk_buffer clk_trunk_0 $root_net $x_middle $y_port]
set middle [trunk_run clk_trunk $root_net $x_middle $y_port [expr { $row_base + 2 * $row_height }]]
set taps {}
foreach half { 0 1 } {
  set y_quarter [expr { $row_base + (2 * $half + 1) * $row_height }]
  set quarter [trunk_run clk_trunk_q$half $middle $x_middle [expr { $row_base + 2 * $row_height }] $y_quarter]
  foreach side { 0 1 } {
    set row [expr { 2 * $half + $side }]
    set y_tap [expr { $row_base + $row * $row_height + $row_height / 2 }]
    lappend taps [trunk_run clk_tap$row $quarter $x_middle $y_quarter $y_tap]
  }
}

# Taps
# Each tap feeds the two slices of its row and the spine's sinks in the
# band of that row. The port logic beside the lower rows, arbiters included,
# hangs on the lowest tap alone, so that no path inside it crosses from one
# tap's tree to another's. The clock tree is built below the taps only.
set counts {0 0 0 0}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set row [expr { min(3, max(0, (([$box yMin] + [$box yMax]) / 2 - $row_base) / $row_height)) }]
  if { [[$iterm getInst] getMaster] != $slice_master && $row < $::env(TOP_PORT_ROWS) } {
    set row 0
  }
  $iterm connect [lindex $taps $row]
  lset counts $row [expr { [lindex $counts $row] + 1 }]
}

# axi_clk trunk
# axi_clk rises with clk at the ports and the CSR trades data with clk
# registers as one synchronous design. It runs beside the clk trunk, through
# the same buffers and lengths of wire, to the tap of the row that holds
# its registers, so both clocks reach that row alike at every corner. What
# the clk tree spends below its tap is added after the tree (post_cts.tcl).
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_sinks [$axi_net getITerms]
set y_sum 0
foreach iterm $axi_sinks {
  set box [[$iterm getInst] getBBox]
  set y_sum [expr { $y_sum + ([$box yMin] + [$box yMax]) / 2 - $row_base }]
  $iterm disconnect
}
set axi_row [expr { min(3, max(0, $y_sum / [llength $axi_sinks] / $row_height)) }]
set half [expr { $axi_row / 2 }]
set x_axi [expr { $x_middle + round($::env(TOP_AXI_TRUNK_OFFSET) * $dbu) }]
set y_middle [expr { $row_base + 2 * $row_height }]
set y_quarter [expr { $row_base + (2 * $half + 1) * $row_height }]
set y_tap [expr { $row_base + $axi_row * $row_height + $row_height / 2 }]
set net [trunk_buffer axi_trunk_0 $axi_net $x_axi $y_port]
set net [trunk_run axi_trunk $net $x_axi $y_port $y_middle]
set net [trunk_run axi_trunk_q$half $net $x_axi $y_middle $y_quarter]
set ::axi_tap [trunk_run axi_tap$axi_row $net $x_axi $y_quarter $y_tap]
foreach iterm $axi_sinks {
  $iterm connect $::axi_tap
}
utl::info FLW 852 "axi_clk trunk to row $axi_row with [llength $axi_sinks] sinks."

set tree_nets {}
foreach tap [concat $taps [list $::axi_tap]] {
  lappend tree_nets [$tap getName] {*}[gated_nets $tap]
}
set tck_net [[$block findBTerm tck] getNet]
lappend tree_nets [$tck_net getName] {*}[gated_nets $tck_net]
# The trees below the taps are balanced against the slices' own insertion
# delay, which their timing views carry, and the skew bound keeps the port
# registers near the mean arrival.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew $::env(TOP_CTS_SKEW) \
  -max_sink_slew $::env(TOP_CTS_SINK_SLEW)]
utl::info FLW 851 "Trunk taps with $counts sinks from south to north; trees on [llength $tree_nets] nets."
