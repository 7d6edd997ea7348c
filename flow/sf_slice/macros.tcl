# ----------------------------------------------------------------------------
# macros.tcl  Tag RAM placement of the slice
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tag RAMs by bank and way pair, read from the instance names
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SLICE_RAM_MASTER) } {
    continue
  }
  if { ![regexp $::env(SLICE_RAM_PATTERN) [string map {\\ {}} [$inst getName]] match bank pair] } {
    utl::error FLW 731 "Tag RAM [$inst getName] does not match $::env(SLICE_RAM_PATTERN)."
  }
  dict set rams $bank $pair $inst
}
if { [lsort -integer [dict keys $rams]] != {0 1} } {
  utl::error FLW 732 "Tag RAM banks found: [dict keys $rams]; expected 0 and 1."
}
foreach bank { 0 1 } {
  if { [lsort -integer [dict keys [dict get $rams $bank]]] != {0 1 2 3} } {
    utl::error FLW 733 "Bank $bank has way pairs [dict keys [dict get $rams $bank]]."
  }
}

# Columns
# Way pairs 0 and 1 face each other across the west channel, 2 and 3 across
# the east one. The outer RAMs sit on the core edge, because a strip of rows
# narrower than 14 um beside them would get no taps.
set master [[ord::get_db] findMaster $::env(SLICE_RAM_MASTER)]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr { round($::env(SLICE_RAM_CHANNEL) * $dbu) }]
set columns [list \
  [$core xMin] \
  [expr { [$core xMin] + $width + $channel }] \
  [expr { [$core xMax] - 2 * $width - $channel }] \
  [expr { [$core xMax] - $width }]]

# Rows
# Bank 0 lies on the south edge and bank 1 on the north edge. Bank 1 is
# flipped, so that the address and control pins, which sit at the top of an
# unflipped RAM, face the band between the banks.

# place_macro puts the pins on M4 tracks, so each RAM is asked for half a
# track inside the core and checked there.
set half_track [expr { [[[[ord::get_db] getTech] findLayer M4] getPitch] / 2 }]
set rows [list [expr { [$core yMin] + $half_track }] \
  [expr { [$core yMax] - $height - $half_track }]]
set orients {
  0 { 0 MY 1 R0 2 MY 3 R0 }
  1 { 0 R180 1 MX 2 R180 3 MX }
}

foreach bank { 0 1 } {
  foreach pair { 0 1 2 3 } {
    set inst [dict get $rams $bank $pair]
    set x [expr { double([lindex $columns $pair]) / $dbu }]
    set y [expr { double([lindex $rows $bank]) / $dbu }]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $orients $bank $pair]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if { [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      utl::error FLW 735 "[$inst getName] lies outside the core."
    }
    utl::info FLW 734 [format "Bank %d pair %d: %s at %.3f %.3f, %s." $bank $pair \
      [$inst getName] [expr { double([$box xMin]) / $dbu }] \
      [expr { double([$box yMin]) / $dbu }] [$inst getOrient]]
  }
}
