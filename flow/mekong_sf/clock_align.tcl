# ----------------------------------------------------------------------------
# clock_align.tcl  Delay stages that bring clock branches into line
# ----------------------------------------------------------------------------

proc delay_stage { net name } {
  # One buffer between a clock net and all of its loads, placed beside the
  # net's driver and kept. Returns the net that it drives, named after it
  # with _out.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_AXI_DELAY_CELL)]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    # A kept stage among the loads, one ahead of a slice, moves with them.
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$iterm getInst] setDoNotTouch $kept
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set box [[[$net getFirstOutput] getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMax]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

proc leaf_stage { pin name } {
  # One buffer ahead of the clock buffer that drives a single clock pin,
  # placed beside that buffer and kept, so the pin's own slew stays as the
  # tree built it.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_AXI_DELAY_CELL)]
  set iterm [$block findITerm [get_full_name $pin]]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if { [llength [[$iterm getNet] getITerms]] != 2 } {
    utl::error FLW 873 "[get_full_name $pin] shares its clock buffer."
  }
  set input [$driver findITerm A]
  set net [$input getNet]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMax]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

proc pin_arrival { pin corner } {
  # Rising arrival of the clock's rising edge at a pin, midway between
  # early and late
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late] } {
    utl::error FLW 863 "No rising arrival of a clock at [get_full_name $pin]."
  }
  expr { ($early + $late) / 2 }
}

proc slice_clock_pins { row } {
  # Clock pins of the two slices of a row
  set pins {}
  foreach column { 0 1 } {
    set number [expr { 2 * $row + $column }]
    foreach cell [get_cells -quiet * -filter "ref_name == $::env(TOP_SLICE_MASTER)"] {
      if { [regexp $::env(TOP_SLICE_PATTERN) [get_full_name $cell] match found] && $found == $number } {
        lappend pins [get_pins -of_objects $cell -filter "name == clk"]
      }
    }
  }
  return $pins
}

proc row_arrival { row corner } {
  # Mean arrival at the clock pins of a row's slices
  set pins [slice_clock_pins $row]
  expr { [tcl::mathop::+ {*}[lmap pin $pins { pin_arrival $pin $corner }]] / [llength $pins] }
}

proc report_slice_clocks { } {
  foreach row { 0 1 2 3 } {
    utl::info FLW 864 [format "Slices of row %d clocked at %.1f ps (slow) and %.1f ps (fast)." \
      $row [row_arrival $row slow] [row_arrival $row fast]]
  }
}

proc drives_slice { inst } {
  # Whether a clock buffer leads, through single-load stages, to a slice's
  # clk pin
  for { set hop 0 } { $hop < 8 } { incr hop } {
    set output [$inst findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      return 0
    }
    set loads [lmap iterm [[$output getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if { [[$inst getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc tap_of_register { pin } {
  # Row of the trunk tap above a register's clock pin, or -1
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  for { set hop 0 } { $hop < 32 && $net != "NULL" } { incr hop } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return -1
    }
    if { [regexp {^clk_tap(\d)_1$} [[$driver getInst] getName] match row] } {
      return $row
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

proc branch_stage { net loads name } {
  # One buffer between a clock net and some of its loads, placed beside the
  # net's driver and kept. Returns the stage's input, as the load list of a
  # stage ahead of it.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_AXI_DELAY_CELL)]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$iterm getInst] setDoNotTouch $kept
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set box [[[$net getFirstOutput] getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMax]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return [list [$inst findITerm A]]
}
