# ----------------------------------------------------------------------------
# lane_buffers.tcl  Lane port buffers placed at their pins
# ----------------------------------------------------------------------------

# Slices abut, so a lane net at the top has no wire of its own, and its slew
# comes from the wire that each slice hangs on its lane pins. The port
# buffers are therefore moved next to their pins, sized, fixed and kept from
# repair. A lane that enters over a RAM gets its buffer on the row beyond the
# keep-out, because a sideways jog over the RAM would need M6 tracks there.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Free rows
# Sites taken by fixed cells, by row and site
set ::rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend ::rows [list $row $row_x $row_y [[$row getSite] getWidth] [$row getSiteCount]]
}
proc take { row first last } {
  for { set site $first } { $site <= $last } { incr site } {
    set ::taken($row,$site) 1
  }
}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach entry $::rows {
    lassign $entry row row_x row_y site_width sites
    if { [$box yMin] != $row_y } {
      continue
    }
    set first [expr { max(0, ([$box xMin] - $row_x) / $site_width) }]
    set last [expr { min($sites - 1, ([$box xMax] - $row_x + $site_width - 1) / $site_width - 1) }]
    take $row $first $last
  }
}

proc site_free { row first last } {
  for { set site $first } { $site <= $last } { incr site } {
    if { [info exists ::taken($row,$site)] } {
      return 0
    }
  }
  return 1
}

# Nearest free place
# A sideways step costs ten times a step along the lane. Rows are searched
# outward from the pin's edge.
set ::sideways_cost 10
set ::sideways_reach [expr { round(3.0 * $::dbu) }]
set die [$block getDieArea]
set ::rows_from([$die yMin]) [lsort -integer -index 2 $::rows]
set ::rows_from([$die yMax]) [lsort -integer -decreasing -index 2 $::rows]

proc find_place { master pin_x pin_y } {
  set width [$master getWidth]
  set best ""
  set best_cost 0
  foreach entry $::rows_from($pin_y) {
    lassign $entry row row_x row_y site_width sites
    set rise [expr { abs($row_y - $pin_y) }]
    if { $best != "" && $rise >= $best_cost } {
      break
    }
    set span [expr { ($width + $site_width - 1) / $site_width }]
    set target [expr { round(double($pin_x - $width / 2 - $row_x) / $site_width) }]
    set reach [expr { $::sideways_reach / $site_width }]
    if { $target + $reach < 0 || $target - $reach + $span > $sites } {
      continue
    }
    for { set step 0 } { $step <= $reach } { incr step } {
      set found ""
      foreach site [list [expr { $target - $step }] [expr { $target + $step }]] {
        if { $site >= 0 && $site + $span <= $sites && [site_free $row $site [expr { $site + $span - 1 }]] } {
          set found $site
          break
        }
      }
      if { $found != "" } {
        set x [expr { $row_x + $found * $site_width }]
        set cost [expr { $rise + $::sideways_cost * abs($x + $width / 2 - $pin_x) }]
        if { $best == "" || $cost < $best_cost } {
          set best [list $row $found $span $x $row_y $cost]
          set best_cost $cost
        }
        break
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 781 "No free row near ([expr { double($pin_x) / $::dbu }], [expr { double($pin_y) / $::dbu }])."
  }
  return $best
}

proc place_at { inst place } {
  lassign $place row site span x y
  take $row $site [expr { $site + $span - 1 }]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Lane ports
# Inputs get a mid-sized buffer. An output that sits far from its pin
# drives that wire and the next slice's, and gets a strong one.
set in_master [[ord::get_db] findMaster $::env(LANE_IN_BUFFER)]
set near_master [[ord::get_db] findMaster $::env(LANE_OUT_BUFFER)]
set far_master [[ord::get_db] findMaster $::env(LANE_OUT_BUFFER_FAR)]
set far_cost [expr { round(10.0 * $::dbu) }]
set moved 0
set added 0
set far 0
set worst 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match lane_* $name] } {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set buffer [[lindex $iterms 0] getInst]

  # Port buffer
  # Synthesis or the placer's repair can leave a lane port on an inverter or
  # on several pins, which then get a buffer of their own here.
  if { [llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]] } {
    set buffer [odb::dbInst_create $block $in_master "lane_buffer_$added"]
    set inner [odb::dbNet_create $block "lane_net_$added"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [expr { [string match lane_in* $name] ? $net : $inner }]
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect [expr { [string match lane_in* $name] ? $inner : $net }]
      }
    }
    incr added
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if { $pin_y <= [$die yMin] + $::dbu } {
    set pin_y [$die yMin]
  } else {
    set pin_y [$die yMax]
  }

  set output [string match lane_out* $name]
  set master [expr { $output ? $near_master : $in_master }]
  set place [find_place $master $pin_x $pin_y]
  if { $output && [lindex $place 5] > $far_cost } {
    set master $far_master
    set place [find_place $master $pin_x $pin_y]
    incr far
  }
  $buffer swapMaster $master
  place_at $buffer $place
  set worst [expr { max($worst, [lindex $place 5]) }]
  incr moved
}
# Supply pins of the added buffers
global_connect

utl::info FLW 783 [format "%d lane port buffers at their pins, %d of them added, %d strong ones, largest cost %.1f um." \
  $moved $added $far [expr { double($worst) / $::dbu }]]
