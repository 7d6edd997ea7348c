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
# Each RAM is clocked from a copy of the leaf driver of the nearest register
# below its old clock net, fed from the same net, so that it is clocked with
# the flops that launch its inputs. A RAM's clock pin carries about as much
# as a whole leaf of flops, and hung on the leaf itself it slowed the flops'
# clock edges to 80 ps at typical.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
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

  set driver ""
  foreach leaf_iterm [[$best getNet] getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set driver [$leaf_iterm getInst]
    }
  }
  if { $driver == "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
    utl::error FLW 763 "[[$best getNet] getName] has no leaf driver for [[$iterm getInst] getName]."
  }
  set feed ""
  foreach driver_iterm [$driver getITerms] {
    if { [$driver_iterm isInputSignal] } {
      set feed [$driver_iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$driver getMaster] "ram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "ram_clock_$index"]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $feed
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net

  # The buffer is placed 5 um from the pin, into the channel that the pin
  # faces. At the pin it lands on the end of a row beside the keep-out,
  # which is fed from one side only, and it was the worst static drop.
  set ram_box [[$iterm getInst] getBBox]
  set offset [expr { 5 * $dbu }]
  if { abs($pin_x - [$ram_box xMax]) < abs($pin_x - [$ram_box xMin]) } {
    set x [expr { round($pin_x) + $offset }]
  } else {
    set x [expr { round($pin_x) - $offset - [[$buffer getMaster] getWidth] }]
  }
  $buffer setLocation $x [expr { round($pin_y) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 762 [format "%s gets %s, a copy of %s (%s), %.1f um from its nearest register." \
    [[$iterm getInst] getName] [$buffer getName] [$driver getName] [[$driver getMaster] getName] \
    [expr { double($best_distance) / $dbu }]]
  incr index
}
global_connect

# Constraints again
# The port budgets count from the registers' mean clock arrival, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extra hold on chosen inputs
# The minimum input delay is lowered on these ports only, so that the
# repairs here and at global route pad their paths by the margin. The
# constraint goes on with the stage's SDC but not into the timing views,
# which are written from the level's own constraints.
if { [info exists ::env(EXTRA_HOLD_PORTS)] && $::env(EXTRA_HOLD_PORTS) != "" } {
  set extra_ports [get_ports $::env(EXTRA_HOLD_PORTS)]
  set_input_delay {*}[at_mean_arrival clk] -min [expr { -$::env(EXTRA_HOLD_MARGIN) }] $extra_ports
  utl::info FLW 764 "[llength $extra_ports] inputs keep $::env(EXTRA_HOLD_MARGIN) ps of extra hold margin."
}
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
