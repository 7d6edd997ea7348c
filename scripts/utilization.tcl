# ----------------------------------------------------------------------------
# utilization.tcl  Cells and macros over the core at each level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

# The slice's core is sized for 54% in its floorplan, and placement may
# move it by the same band that the floorplan check allows.
set slice_target_pct 54.0
set slice_band_pct   4.0

# Cells (taps included, fill and decap not) and macros over the core. The
# core is taken as the box around the rows and the macros, because the top
# has rows only in its spine.
proc utilization { def } {
  set block [read_layout $def]
  set area [$block getCoreArea]
  set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set core [list [expr { min([lindex $core 0], [$box xMin]) }] [expr { min([lindex $core 1], [$box yMin]) }] \
        [expr { max([lindex $core 2], [$box xMax]) }] [expr { max([lindex $core 3], [$box yMax]) }]]
    }
  }
  set cells 0.0
  set macros 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    set area [um2 $block [$master getWidth] [$master getHeight]]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [is_logic_cell $master] || [string match TAPCELL* [$master getName]] } {
      set cells [expr { $cells + $area }]
    }
  }
  lassign $core x0 y0 x1 y1
  set core_area [um2 $block [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  if { $core_area <= 0 } {
    error "$def has no core rows"
  }
  return [dict create cells $cells macros $macros core $core_area unplaced $unplaced \
    pct [expr { 100.0 * ($cells + $macros) / $core_area }] \
    free_pct [expr { 100.0 * $cells / ($core_area - $macros) }]]
}

run_check utilization {
  set slice [utilization $::env(SLICE_DEF)]
  set top [utilization $::env(TOP_DEF)]
  foreach level { slice top } {
    set figures [set $level]
    puts [format "  %-6s cells %9.0f um2  macros %9.0f um2  core %9.0f um2  utilization %5.1f%%  outside the macros %5.1f%%  unplaced %d" \
      $level [dict get $figures cells] [dict get $figures macros] [dict get $figures core] \
      [dict get $figures pct] [dict get $figures free_pct] [dict get $figures unplaced]]
  }

  # The top has no utilization target, since its core is the slices and
  # the spine, so its figure comes with the density of its own cells.
  set slice_pct [dict get $slice pct]
  set passed [expr { abs($slice_pct - $slice_target_pct) <= $slice_band_pct
    && [dict get $slice unplaced] == 0 && [dict get $top unplaced] == 0 }]
  verdict utilization $passed [format "slice %.1f%% (target %.0f%% +- %.0f), top %.1f%% with its cells over %.1f%%\
    of the area outside the slices (no target), unplaced %d and %d (%s, %s)" $slice_pct $slice_target_pct $slice_band_pct \
    [dict get $top pct] [dict get $top free_pct] [dict get $slice unplaced] [dict get $top unplaced] \
    [file tail $::env(SLICE_DEF)] [file tail $::env(TOP_DEF)]]
}
