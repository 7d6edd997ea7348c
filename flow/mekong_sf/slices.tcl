# ----------------------------------------------------------------------------
# slices.tcl  Slice placement in two abutting columns
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Slices by number, read from the instance names
set master [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]
if { $master == "NULL" } {
  utl::error FLW 801 "No master $::env(TOP_SLICE_MASTER)."
}
set slices {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $master } {
    continue
  }
  if { ![regexp $::env(TOP_SLICE_PATTERN) [string map {\\ {}} [$inst getName]] match number] } {
    utl::error FLW 802 "Slice [$inst getName] does not match $::env(TOP_SLICE_PATTERN)."
  }
  dict set slices $number $inst
}
if { [lsort -integer [dict keys $slices]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 803 "Slices found: [lsort -integer [dict keys $slices]]; expected 0 to 7."
}

# Outline
# The die must be two slice widths and the spine wide, and four slice
# heights and the two lane strips tall, so that the columns fill it and the
# rows abut.
set width [$master getWidth]
set height [$master getHeight]
set spine [expr { round($::env(TOP_SPINE) * $dbu) }]
set strip [expr { round($::env(TOP_LANE_STRIP) * $dbu) }]
if { [$die dx] != 2 * $width + $spine || [$die dy] != 4 * $height + 2 * $strip } {
  utl::error FLW 804 [format "Die %.3f x %.3f um does not fit slices of %.3f x %.3f um, a %.3f um spine and %.3f um strips." \
    [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }] \
    [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] $::env(TOP_SPINE) $::env(TOP_LANE_STRIP)]
}

# Columns and rows
# Slice k sits in column k % 2 and row k / 2. The east column is mirrored
# about the y axis, so both columns face the spine with their port edges.
dict for { number inst } $slices {
  set column [expr { $number % 2 }]
  set row [expr { $number / 2 }]
  set x [expr { [$die xMin] + $column * ($width + $spine) }]
  set y [expr { [$die yMin] + $strip + $row * $height }]
  set orient [expr { $column == 0 ? "R0" : "MY" }]
  place_macro -macro_name [$inst getName] -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orient
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    utl::error FLW 805 [format "Slice %d landed at %.3f %.3f, not %.3f %.3f." $number \
      [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  utl::info FLW 806 [format "Slice %d: %s at %.3f %.3f, %s." $number [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orient]
}

# Lane abutment
# Every lane_out pin of a slice must meet the lane_in pin of the slice
# above at the same x, on the shared edge and on the same net. The net is
# kept as it is, because no cell can stand between abutting pins.
set lane_pins 0
foreach number { 0 1 2 3 4 5 } {
  set lower [dict get $slices $number]
  set upper [dict get $slices [expr { $number + 2 }]]
  foreach iterm [$lower getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![regexp {^lane_out\[(\d+)\]$} $name match bit] } {
      continue
    }
    set in_iterm [$upper findITerm "lane_in\[$bit\]"]
    if { [$iterm getNet] == "NULL" || [$iterm getNet] != [$in_iterm getNet] } {
      utl::error FLW 810 "lane_out\[$bit\] of slice $number and lane_in\[$bit\] of slice\
        [expr { $number + 2 }] are on different nets."
    }
    [$iterm getNet] setDoNotTouch 1
    set out_box [$iterm getBBox]
    set in_box [$in_iterm getBBox]
    if { [$out_box xMin] != [$in_box xMin] || [$out_box xMax] != [$in_box xMax]
         || [$out_box yMax] < [$in_box yMin] } {
      utl::error FLW 807 "lane_out\[$bit\] of slice $number misses lane_in\[$bit\] of slice\
        [expr { $number + 2 }]."
    }
    incr lane_pins
  }
}
if { $lane_pins == 0 } {
  utl::error FLW 808 "The slices have no lane pins."
}
utl::info FLW 809 "$lane_pins lane pins meet across the row boundaries."
