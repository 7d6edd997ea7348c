# ----------------------------------------------------------------------------
# post_cts.tcl  RAM clocks, constraints and repair behind the tree
# ----------------------------------------------------------------------------

proc clock_leaves { root } {
  # Register clock pins below a net, through the tree's buffers and
  # inverters but not through clock gates
  set leaves {}
  set queue [list $root]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        lappend leaves $iterm
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# RAM clock pins
# Each RAM joins the leaf net of the nearest register below its old clock
# net, so that it is clocked with the flops that launch its inputs.
set block [ord::get_db_block]
foreach { iterm net_name } $::ram_clock_nets {
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    lassign [$leaf getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 761 "No register below $net_name for [[$iterm getInst] getName]."
  }
  $iterm connect [$best getNet]
  utl::info FLW 762 [format "%s joins %s, %.1f um away." [[$iterm getInst] getName] \
    [[$best getNet] getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}

# Constraints again
# The port budgets count from the registers' mean clock arrival, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
