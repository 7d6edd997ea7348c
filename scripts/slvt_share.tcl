# ----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of the cells at every level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

set limit_pct 28.0

# Logic cells of one layout by threshold voltage, from the master's suffix
proc count_cells { def } {
  set block [read_layout $def]
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_logic_cell $master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] match flavor] } {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc share { counts } {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr { $total > 0 ? 100.0 * [dict get $counts SL] / $total : 0.0 }]
}

run_check slvt {
  set slice [count_cells $::env(SLICE_DEF)]
  set top [count_cells $::env(TOP_DEF)]

  # The block counts every slice copy with its own cells.
  set block [dict create]
  foreach flavor [dict keys $slice] {
    dict set block $flavor [expr { [dict get $top $flavor] + 8 * [dict get $slice $flavor] }]
  }

  set worst 0.0
  foreach level { slice top block } {
    set counts [set $level]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set pct [share $counts]
    set worst [expr { max($worst, $pct) }]
    puts [format "  %-6s %7d cells  RVT %6d  LVT %6d  SLVT %6d  SLVT share %5.1f%%" $level $total \
      [dict get $counts R] [dict get $counts L] [dict get $counts SL] $pct]
    lappend figures [format "%s %.1f%%" $level $pct]
  }
  verdict slvt [expr { $worst <= $limit_pct }] \
    "SLVT share [join $figures {, }], limit $limit_pct% ([file tail $::env(SLICE_DEF)],\
    [file tail $::env(TOP_DEF)])"
}
