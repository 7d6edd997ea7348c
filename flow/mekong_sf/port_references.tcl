# ----------------------------------------------------------------------------
# port_references.tcl  Port budgets from each corner's mean clock arrival
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival.
# Sign-off times one corner at a time and finds that register at each. With
# both corners loaded, one register must serve both, and on the routed top
# the best one stood 42 ps off the mean at FF and 48 ps at SS (run 033),
# enough to close the window between setup and hold on the dec*_ready
# paths. The SDC is therefore read once more with two references a port:
# the register nearest the slow corner's mean for the -max budgets, which
# setup binds there, and the one nearest the fast corner's mean for the
# -min budgets, which hold binds there.

proc register_clock_pins { clock } {
  # Clock pins of the rising-edge registers of a clock, macros left out
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc nearest_register { clock pins corner } {
  # The pin whose arrival lies nearest the mean at a corner
  set arrivals [lmap pin $pins { pin_arrival $pin $corner }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set best ""
  set best_gap 0
  foreach pin $pins arrival $arrivals {
    set gap [expr { abs($arrival - $mean) }]
    if { $best == "" || $gap < $best_gap } {
      set best $pin
      set best_gap $gap
    }
  }
  utl::info FLW 891 [format "%s at %s: mean %.1f ps, reference %s %.1f ps off." \
    $clock $corner $mean [get_full_name $best] $best_gap]
  return $best
}

proc port_reference_args { arguments } {
  # A budget's arguments with the reference of its bound, added to the
  # port's other budgets
  set at [lsearch -exact $arguments -reference_pin]
  if { $at < 0 } {
    return $arguments
  }
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set bound [expr { "-min" in $arguments ? "min" : "max" }]
  lset arguments $at+1 [dict get $::port_references $clock $bound]
  linsert $arguments 0 -add_delay
}

proc read_port_references { sdc clocks } {
  set ::port_references [dict create]
  foreach clock $clocks {
    set pins [register_clock_pins $clock]
    dict set ::port_references $clock max [nearest_register $clock $pins slow]
    dict set ::port_references $clock min [nearest_register $clock $pins fast]
  }

  rename ::set_input_delay ::port_references_input_delay
  rename ::set_output_delay ::port_references_output_delay
  proc ::set_input_delay { args } { ::port_references_input_delay {*}[port_reference_args $args] }
  proc ::set_output_delay { args } { ::port_references_output_delay {*}[port_reference_args $args] }
  set failed [catch { source $sdc } message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_references_input_delay ::set_input_delay
  rename ::port_references_output_delay ::set_output_delay
  if { $failed } {
    utl::error FLW 892 "Reading $sdc with the corners' references failed: $message"
  }
  set_propagated_clock [all_clocks]
}
