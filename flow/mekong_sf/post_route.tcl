# ----------------------------------------------------------------------------
# post_route.tcl  Clock alignment and hold repair on the routed wires
# ----------------------------------------------------------------------------

# The tree was balanced on estimated wires. Routed, the trunk's branches and
# the deep spine trees come out slower than estimated by different amounts,
# which moves the slice rows and axi_clk apart by tens of picoseconds. The
# global routes overstate the deep trees, so the gaps are measured on the
# extracted layout. Each branch that arrives three quarters of a stage or
# more before its target, summed over the slow and the fast corner, gets
# delay stages at its tap. Setup and hold are then repaired once more, and
# only the changed nets are routed again.
source [file join [file dirname [info script]] clock_align.tcl]

proc extracted { } {
  set spef $::env(RESULTS_DIR)/5_2_align.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc routed_again { } {
  detailed_placement
  global_route -end_incremental
  set seed [expr { [info exists ::env(OR_SEED)] ? $::env(OR_SEED) : 0 }]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $seed -verbose 1
  extracted
}

proc unpad_crossing_flags { } {
  # Removes the chains of hold buffers that hang alone on the outputs of
  # the CSR's axi_clk flags into the clk domain. Hold repair at global
  # routing, before the clocks were aligned, padded them, and after
  # alignment they keep over 160 ps of hold at FF (run 032) while they miss
  # setup at SS. The hold repair that follows pads again any end that
  # misses.
  set padding {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $::env(TOP_UNPAD_REGISTERS) [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      while { 1 } {
        set loads {}
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            lappend loads $load
          }
        }
        if { [llength $loads] != 1 } {
          break
        }
        set next [[lindex $loads 0] getInst]
        if { ![string match hold* [$next getName]] } {
          break
        }
        lappend padding [$next getName]
        set net [[$next findITerm Y] getNet]
      }
    }
  }
  utl::info FLW 867 "[llength $padding] hold buffers taken off the crossing flags."
  if { [llength $padding] } {
    remove_buffers {*}$padding
  }
}

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extracted
report_slice_clocks

# Stage delay, from the first two stages of the axi_clk chain
set stage_delay 0
foreach corner { slow fast } {
  set stage_delay [expr { $stage_delay \
    + [pin_arrival [get_pins axi_delay_2/Y] $corner] - [pin_arrival [get_pins axi_delay_1/Y] $corner] }]
}

# Gaps
# The latest row sets the target of the taps. axi_clk follows the mean of
# the clk registers, which the rows carry as they stand now, less a lead.
# Sign-off's extraction puts more delay on the axi_clk chain than on the clk
# tree (run 032: 95 against 66 ps more at the CSR), so axi_clk is aligned
# TOP_AXI_LEAD ahead of clk at each corner.
set arrivals [lmap row { 0 1 2 3 } { expr { [row_arrival $row slow] + [row_arrival $row fast] } }]
set latest [tcl::mathfunc::max {*}$arrivals]
set gaps {}
foreach row { 0 1 2 3 } arrival $arrivals {
  lappend gaps clk_tap$row [$block findNet clk_tap${row}_1_out] [expr { $latest - $arrival }]
}
set chain_end ""
set last_index 0
foreach inst [$block getInsts] {
  if { [regexp {^axi_delay_(\d+)$} [$inst getName] match index] && $index > $last_index } {
    set chain_end [[$inst findITerm Y] getNet]
    set last_index $index
  }
}
lappend gaps axi $chain_end [expr { [mean_clock_arrival clk slow] + [mean_clock_arrival clk fast] \
  - [mean_clock_arrival axi_clk slow] - [mean_clock_arrival axi_clk fast] - 2 * $::env(TOP_AXI_LEAD) }]

# Stages
# The first stage at a tap drives the whole tree below it and costs more
# than the stage delay, so a branch rather stops a little short.
set added {}
global_route -start_incremental
foreach { branch net gap } $gaps {
  set stages [expr { int(floor($gap / $stage_delay + 0.25)) }]
  for { set index 1 } { $index <= $stages } { incr index } {
    set net [delay_stage $net "${branch}_align_$index"]
  }
  if { $stages > 0 } {
    lappend added "$branch $stages"
  }
}
utl::info FLW 865 [format "Stage of %.1f ps over both corners; stages added: %s." $stage_delay \
  [expr { [llength $added] ? [join $added ", "] : "none" }]]
routed_again
report_slice_clocks
foreach corner { slow fast } {
  utl::info FLW 866 [format "Mean arrival at %s: clk %.1f ps, axi_clk %.1f ps." $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

# Setup and hold
# The stages moved whole branches, so both are repaired on the extracted
# wires, setup first. The clk and axi_clk trees share no buffer, so a path
# between them carries the full derate of both, and hold buffers put on such
# a path before routing can cost it its setup. Setup repair keeps every
# buffer, and hold is repaired at the ends that miss.
global_route -start_incremental
unpad_crossing_flags
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
routed_again
