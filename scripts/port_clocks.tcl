# ----------------------------------------------------------------------------
# port_clocks.tcl  Clock insertion and skew at the port registers
# ----------------------------------------------------------------------------

# CORNER comes from the caller, with what timing_design.tcl reads. Prints
# one RESULT line per clock.

source [file join [file dirname [info script]] timing_design.tcl]

# Registers at ports stay within the smaller of 5% of the period and 30 ps
# of their clock's mean arrival.
set skew_share 0.05
set skew_limit 30.0

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# A port's registers are the first flops behind an input and the last ones
# ahead of an output. Clocks, constants and asynchronous resets do not count.
proc port_registers { } {
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $::clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} } {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if { [get_property $pin is_register_clock] == 0 && [get_property $pin lib_pin_name] in {D SI SE} } {
        dict set found [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if { [get_property $pin is_register_clock] } {
        dict set found [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
      }
    }
  }
  return [dict values $found]
}

# Clock pins driven straight from a clock port mean that no tree is built.
foreach port $clock_ports {
  set direct 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
    if { [get_property $pin is_register_clock] } {
      incr direct
    }
  }
  if { $direct > 32 } {
    error "no clock tree: $direct register clock pins hang on port $port"
  }
}

# The insertion delay of each register is its capture clock's network delay
# on the path into its D pin, which counts the active edge and any inversion.
# Asynchronous inputs reach their synchronizers under a bound that ignores
# the clock latency, so those paths are left out.
set data_pins {}
foreach register [port_registers] {
  lappend data_pins {*}[get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
}
set delays {}
set arrivals {}
foreach end [find_timing_paths -path_delay max -to $data_pins -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$end target_clk]
  if { $clock == "NULL" || [$end is_path_delay] } {
    continue
  }
  dict set delays [get_full_name [$end pin]] [list [get_full_name $clock] [expr { 1e12 * [$end target_clk_delay] }]]
}
foreach { pin value } $delays {
  lassign $value clock delay
  dict lappend arrivals $clock [list [file dirname $pin] $delay]
}
if { [dict size $arrivals] == 0 } {
  error "no register found at the ports"
}

foreach clock [dict keys $arrivals] {
  set values [lmap entry [dict get $arrivals $clock] { lindex $entry 1 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set spread 0.0
  set furthest ""
  foreach entry [dict get $arrivals $clock] {
    lassign $entry register value
    if { abs($value - $mean) >= $spread } {
      set spread [expr { abs($value - $mean) }]
      set furthest $register
    }
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr { min($skew_share * $period, $skew_limit) }]
  puts [format "RESULT %s %s registers %d insertion %.1f %.1f %.1f spread %.1f limit %.1f at %s" \
    $clock $::env(CORNER) [llength $values] [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] $spread $limit $furthest]
}
