# ----------------------------------------------------------------------------
# timing_figures.tcl  Clock-pin crossings and hold padding of the flat block
# ----------------------------------------------------------------------------

# MODE, CORNER and REPORT come from the caller, with what timing_design.tcl
# reads. The figures are for the record and the integration notes: this
# script judges nothing, but stops with an error where a figure is missing.

set ::env(LEVEL) top
source [file join [file dirname [info script]] timing_design.tcl]

close [open $::env(REPORT) w]

# ============================================================================
# clk and axi_clk: worst paths each way
# ============================================================================

# Both clocks come from one source with their rising edges aligned at the
# pins, so every path between them is timed. A skew between the two pins
# moves these slacks: axi_clk late at its pin adds to the setup slack of
# clk to axi_clk and takes from its hold slack, and the reverse for
# axi_clk to clk.
foreach { from to } { clk axi_clk axi_clk clk } {
  foreach side { max min } {
    set check [expr { $side == "max" ? "setup" : "hold" }]
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if { [llength $paths] == 0 } {
      error "no $check path from $from to $to"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if { [get_property $path slack] < [get_property $worst slack] } {
        set worst $path
      }
    }
    puts [format "RESULT %s %s pair %s %s %s slack %.1f endpoints %d at %s" $::env(MODE) $::env(CORNER) \
      $from $to $check [get_property $worst slack] [llength $paths] \
      [get_full_name [get_property $worst endpoint]]]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format full_clock \
      -fields { fanout cap slew } >> $::env(REPORT)
  }
}

# Mean clock arrival at the top's own registers of each clock, from the
# capture side of each register's worst setup path, in ps
foreach clock { clk axi_clk } {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    if { ![string match "g_slice*" [get_full_name $pin]] && [get_property $pin lib_pin_name] == "D" } {
      lappend pins $pin
    }
  }
  set sum 0.0
  set count 0
  foreach end [find_timing_paths -path_delay max -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
    if { [$end target_clk] == "NULL" || [$end is_path_delay] } {
      continue
    }
    set sum [expr { $sum + 1e12 * [$end target_clk_delay] }]
    incr count
  }
  if { $count == 0 } {
    error "no register of $clock with a timed path"
  }
  puts [format "RESULT %s %s arrival %s %.1f registers %d" $::env(MODE) $::env(CORNER) $clock \
    [expr { $sum / $count }] $count]
}

# ============================================================================
# Hold padding into the arbiters' buffers
# ============================================================================

# Hold buffers are the cells that hold repair inserts, named hold*. They
# are counted at the top's own level and, for comparison, in the slices.
set top_hold [get_cells -quiet hold*]
set all_hold [get_cells -quiet -hierarchical hold*]
puts [format "RESULT %s %s holdbuffers top %d slices %d" $::env(MODE) $::env(CORNER) \
  [llength $top_hold] [expr { [llength $all_hold] - [llength $top_hold] }]]

# The data pins of the arbiters' spine registers (far slices) and buffers
# (near slices), with the worst hold path into each that leaves a slice.
# Slack is as timed: after the 8 ps hold uncertainty and the early derate,
# in the library's unit of ps.
set arbiter_pins [get_pins -quiet -hierarchical { u_dec*_arb.g_buffer*/D u_dec*_arb.g_spine*/D }]
if { [llength $arbiter_pins] == 0 } {
  error "no data pins in the arbiters' spine registers and buffers"
}
set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == sf_slice" *] -filter "direction == output"]
if { [llength $slice_outputs] == 0 } {
  error "no slice output pins"
}
set paths [find_timing_paths -through $slice_outputs -to $arbiter_pins -path_delay min \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if { [llength $paths] == 0 } {
  error "no hold path from a slice into the arbiters"
}
set bins { 0 5 10 20 40 80 160 }
set counts [lrepeat [expr { [llength $bins] + 1 }] 0]
set on_paths {}
set slacks {}
foreach path $paths {
  set slack [get_property $path slack]
  lappend slacks $slack
  set bin 0
  foreach edge $bins {
    if { $slack < $edge } {
      break
    }
    incr bin
  }
  lset counts $bin [expr { [lindex $counts $bin] + 1 }]
  foreach point [get_property $path points] {
    set name [get_full_name [$point pin]]
    if { [string match "hold*/Y" $name] } {
      dict set on_paths $name 1
    }
  }
}
set slacks [lsort -real $slacks]
set median [lindex $slacks [expr { [llength $slacks] / 2 }]]
puts [format "RESULT %s %s padding endpoints %d of %d worst %.1f median %.1f buffers_on_paths %d" \
  $::env(MODE) $::env(CORNER) [llength $paths] [llength $arbiter_pins] [lindex $slacks 0] $median \
  [dict size $on_paths]]
set low "-inf"
for { set i 0 } { $i <= [llength $bins] } { incr i } {
  set high [expr { $i < [llength $bins] ? [lindex $bins $i] : "inf" }]
  puts [format "RESULT %s %s histogram %s %s %d" $::env(MODE) $::env(CORNER) $low $high [lindex $counts $i]]
  set low $high
}
