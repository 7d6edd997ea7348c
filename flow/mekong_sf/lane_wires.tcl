# ----------------------------------------------------------------------------
# lane_wires.tcl  Short wires on the abutting lane pins
# ----------------------------------------------------------------------------

# A lane net between two stacked slices joins them by pins that touch, so
# the router leaves it without wire and extraction finds no parasitics on
# it. Each such net gets one straight wire inside its pins, on their layer,
# across the line where they meet. The lane nets at the die edges run
# through the strips' port buffers and are routed as usual.
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] != "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set boxes {}
  set layer ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] != $slice_master
         || ![regexp {^lane_(in|out)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
      }
    }
    lappend boxes [$iterm getBBox]
  }
  if { [llength $boxes] < 2 || $layer == "" } {
    continue
  }

  # Union of the pins, less half a wire width at each end
  set x_min [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]
  set x_max [tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set half [expr { [$layer getWidth] / 2 }]
  if { $x_max - $x_min < 2 * $half } {
    utl::error FLW 871 "The lane pins of [$net getName] do not overlap across a wire width."
  }
  set x [expr { ($x_min + $x_max) / 2 }]

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr { $y_min + $half }]
  $encoder addPoint $x [expr { $y_max - $half }]
  $encoder end
  incr count
}
utl::info FLW 872 "$count lane nets wired across their abutting pins."
