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
source [file join [file dirname [info script]] port_references.tcl]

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

proc unpad_setup_misses { } {
  # Takes the hold buffers off every path that misses setup after the
  # alignment, or keeps less than the setup repair's margin. Hold repair at
  # global routing padded them on estimated wires,
  # which read the deep spine trees far later than extraction does: after
  # routing, spine registers behind seven such buffers kept 179 ps of hold
  # at FF while their paths missed setup by 117 ps (run 033). The hold
  # repair that follows pads again, on extracted wires, every end that
  # misses.
  set padding [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 10 -slack_max $::env(TOP_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell != "" && [string match hold* [get_full_name $cell]] } {
        dict set padding [get_full_name $cell] 1
      }
    }
  }
  utl::info FLW 867 "[dict size $padding] hold buffers taken off the paths that miss setup."
  if { [dict size $padding] } {
    remove_buffers {*}[dict keys $padding]
  }
}

proc pad_hold_branches { margin } {
  # Hold repair buffers the net into an end, which can cost the end's
  # other inputs their setup. On the dec*_ready paths into the decision
  # registers, the short branch keeps over 70 ps of setup at SS while the
  # register's other inputs keep 20 (run 033), and the repair gave up. Each
  # end that still misses hold at FF gets a buffer on the input pin nearest
  # to it whose paths keep TOP_HOLD_BRANCH_SETUP at SS.
  set cell [get_lib_cells */$::env(TOP_HOLD_BRANCH_CELL)]
  set padded 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set points [get_property $path points]
    for { set index [expr { [llength $points] - 1 }] } { $index > 0 } { incr index -1 } {
      set pin [get_property [lindex $points $index] pin]
      if { [get_property $pin direction] != "input" || [get_cells -quiet -of_objects $pin] == "" } {
        continue
      }
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if { $net != "NULL" && [$net isDoNotTouch] } {
        continue
      }
      set setup [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0]
      if { $setup != "" && [get_property $setup slack] > $::env(TOP_HOLD_BRANCH_SETUP) } {
        insert_buffer -load_pins $pin -buffer_cell $cell \
          -buffer_name hold_branch -net_name hold_branch_net
        incr padded
        break
      }
    }
  }
  utl::info FLW 868 "$padded hold buffers put on short branches."
  return $padded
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
set tap_ends [dict create]
global_route -start_incremental
foreach { branch net gap } $gaps {
  set stages [expr { int(floor($gap / $stage_delay + 0.25)) }]
  for { set index 1 } { $index <= $stages } { incr index } {
    set net [delay_stage $net "${branch}_align_$index"]
  }
  dict set tap_ends $branch $net
  if { $stages > 0 } {
    lappend added "$branch $stages"
  }
}

# Registers of the upper taps
# The stages above level the rows' slices, and with them the registers that
# each upper tap's own tree clocks. That tree is shallow, while the spine's
# below tap 0 is deep and slows down more in routing, so the upper taps'
# registers come out ahead of the spine's. The port registers among them
# then lie furthest from the mean. Each upper tap's register tree therefore
# gets stages of its own, between the tap and the tree, by the rule of the
# taps, against the mean of all the clk registers.
set tap_registers [dict create]
foreach pin [register_clock_pins clk] {
  dict lappend tap_registers [tap_of_register $pin] $pin
}
foreach row { 1 2 3 } {
  if { ![dict exists $tap_registers $row] } {
    continue
  }
  set pins [dict get $tap_registers $row]
  set net [dict get $tap_ends clk_tap$row]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![drives_slice [$iterm getInst]] } {
      lappend loads $iterm
    }
  }
  set gap 0
  foreach corner { slow fast } {
    set gap [expr { $gap + [mean_clock_arrival clk $corner] \
      - [tcl::mathop::+ {*}[lmap pin $pins { pin_arrival $pin $corner }]] / [llength $pins] }]
  }
  set stages [expr { int(floor($gap / $stage_delay + 0.25)) }]
  for { set index 1 } { $index <= $stages } { incr index } {
    set loads [branch_stage $net $loads "clk_tap${row}_registers_$index"]
  }
  if { $stages > 0 } {
    lappend added "registers of clk_tap$row $stages"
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
# wires, setup first, with the port budgets counted as sign-off counts them.
# The clk and axi_clk trees share no buffer, so a path between them carries
# the full derate of both, and hold buffers put on such a path before
# routing can cost it its setup. Setup repair keeps every buffer, and hold
# is repaired at the ends that miss.
global_route -start_incremental
read_port_references $::env(TOP_SDC) $::env(TOP_PORT_CLOCKS)
unpad_setup_misses
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN)
routed_again
global_route -start_incremental
if { [pad_hold_branches $::env(TOP_HOLD_MARGIN)] } {
  routed_again
} else {
  global_route -end_incremental
}

# Slices against the spine
# The stages put ahead of the slices after the tree (post_cts.tcl) level the
# slices' registers with the spine's at the fast corner. Routing can still
# leave them ahead at both corners, and timed flat, four fifths of the
# registers are the slices', so the port budgets' mean arrival would move
# ahead of the spine's and cost the dec*_ready ends their hold. Each slice's
# leaf clock buffer then gets as many more stages as keep its registers
# ahead of the spine's at both corners, so the paths from the slices into
# the spine keep their setup. The stages go ahead of the leaf buffer, whose
# drive into the slice stays as built. No repair follows, since only the
# slices' own paths move. Each stage launches those paths one stage later,
# though, and the long ones from the upper rows into the spine keep less
# setup than the repair's margin, so no more stages go in than their slack
# at SS pays for, less TOP_SLICE_STAGE_MARGIN, since sign-off reads them
# worse than this timing does.
set pins [concat {*}[lmap row { 0 1 2 3 } { slice_clock_pins $row }]]
set slice_gaps {}
set stage_delays {}
foreach corner { slow fast } {
  set file [open $::env(SLICE_VIEWS)/sf_slice_$corner.insertion]
  set insertion [lindex [read $file] 1]
  close $file
  set slices [expr { [tcl::mathop::+ {*}[lmap pin $pins { pin_arrival $pin $corner }]] / [llength $pins] \
    + $insertion }]
  lappend slice_gaps [expr { [mean_clock_arrival clk $corner] - $slices }]
  lappend stage_delays [expr { [pin_arrival [get_pins axi_delay_2/Y] $corner] \
    - [pin_arrival [get_pins axi_delay_1/Y] $corner] }]
}
utl::info FLW 869 [format "Slice registers clocked %.1f ps (slow) and %.1f ps (fast) ahead of the spine's." \
  {*}$slice_gaps]
set slice_cells [get_cells -of_objects $pins]
set slice_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow \
  -from $slice_cells -group_path_count 1] 0] slack]
utl::info FLW 871 [format "Paths from the slices into the spine keep %.1f ps of setup at SS." $slice_setup]
set stages [expr { max(0, int(floor(min([lindex $slice_gaps 0] / [lindex $stage_delays 0], \
  [lindex $slice_gaps 1] / [lindex $stage_delays 1], \
  ($slice_setup - $::env(TOP_SLICE_STAGE_MARGIN)) / [lindex $stage_delays 0])))) }]
global_route -start_incremental
foreach pin $pins {
  set number [regsub -all {\D} [get_full_name [get_cells -of_objects $pin]] ""]
  for { set index 1 } { $index <= $stages } { incr index } {
    leaf_stage $pin "slice${number}_align_$index"
  }
}
utl::info FLW 870 "$stages stages ahead of each slice's leaf clock buffer."
if { $stages > 0 } {
  routed_again
  report_slice_clocks
} else {
  global_route -end_incremental
}

# Setup on the final wires
# Routing the repairs above moves the paths again, and sign-off reads the
# deepest spine paths and the long ones from the upper slices about 10 ps,
# and up to 25 ps, worse than this timing does (run 039). A last repair on
# the routed and extracted wires changes sizes, thresholds and pin order
# only. It weighs area against slack and stops short of some of those ends,
# so the cells on the paths still short of the setup margin then go to the
# low threshold, and the cells of the worst of those ends are resized one by
# one (setup_eco.tcl). Only the nets of changed cells and of hold buffers are
# routed again.
source [file join [file dirname [info script]] setup_eco.tcl]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning
utl::info FLW 874 "[lower_threshold $::env(TOP_SETUP_MARGIN) $::env(TOP_THRESHOLD_PATHS)] cells on paths short of the setup margin moved to the low threshold."
utl::info FLW 875 "[resize_setup_ends $::env(TOP_SETUP_MARGIN) $::env(TOP_ECO_ENDS)] cells resized on the ends short of the setup margin."
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN)
routed_again
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
utl::info FLW 873 [format "Worst setup slack on the final wires: %.1f ps at SS, at %s." \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
