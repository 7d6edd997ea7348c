# ----------------------------------------------------------------------------
# port_buffers.tcl  Buffers at the ports
# ----------------------------------------------------------------------------

# Every port that switches, the clocks aside, gets one buffer next to its
# pin and nothing else on the port's net: the south ports in the spine, the
# lane ports in the strips along the south and north edges. The net between
# port and buffer is kept from repair, so that no later step removes the
# buffer or hangs logic on the port.
set buffer_cell $::env(TOP_PORT_BUFFER)
set clocks $::env(TOP_PORT_CLOCKS)
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc port_place { name } {
  # A point one micron inside the die from the port's pin
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
  if { [$box yMax] == [$die yMax] } {
    return [list $x [expr { [$box yMin] / double($::dbu) - 1.0 }]]
  }
  list $x [expr { [$box yMax] / double($::dbu) + 1.0 }]
}

proc port_pins { port } {
  # Cell pins on the net of a port, with the cell's master
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    lappend found [list $pin [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin direction]]
  }
  return $found
}

set inputs 0
set outputs 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [lsearch -exact $clocks $name] >= 0
       || [llength [get_nets -quiet -of_objects $port]] == 0 } {
    continue
  }
  set pins [port_pins $port]
  if { [llength $pins] == 0 } {
    continue
  }

  # Constant outputs, from a tie cell, do not switch
  if { [llength [lsearch -all -glob -index 1 $pins TIE*]] } {
    continue
  }

  # A port that already meets one buffer alone keeps it
  if { [llength $pins] == 1 && [string match BUF* [lindex $pins 0 1]] } {
    set_dont_touch [get_nets -of_objects $port]
    continue
  }

  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $buffer_cell \
    -location [port_place $name] -buffer_name port_buffer -net_name port_net
  if { [get_property $port direction] == "input" } {
    incr inputs
  } else {
    # The output's other loads go behind a buffer of their own beside the
    # first, so that the port meets buffers alone on a short net
    set loads {}
    foreach entry [port_pins $port] {
      lassign $entry pin master direction
      if { $direction == "input" } {
        lappend loads $pin
      }
    }
    if { [llength $loads] } {
      insert_buffer -load_pins $loads -buffer_cell $buffer_cell \
        -location [port_place $name] -buffer_name port_tap -net_name port_tap_net
    }
    incr outputs
  }
  set_dont_touch [get_nets -of_objects $port]

  # The lane buffer's other net, to the slice pin, is kept as well. Hold at
  # the lane outputs rests on the slices' clock-to-output, and the global
  # route's estimate of the spine's deep tree reads it about 100 ps short of
  # extraction (run 032), which would pad all 1,152 lane outputs.
  if { [string match lane_* $name] } {
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]]] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" } {
        set_dont_touch $net
      }
    }
  }
}
utl::info FLW 880 "Port buffers on $inputs inputs and $outputs outputs."
