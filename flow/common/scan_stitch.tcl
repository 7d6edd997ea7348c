# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placement
# ----------------------------------------------------------------------------

proc scan_has_loads { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] != "INPUT" } {
      return 1
    }
  }
  return 0
}

proc scan_sweep { inst } {
  # Removes a cell that drives nothing, then whatever fed only that cell.
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [scan_has_loads [$iterm getNet]] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [scan_has_loads $net] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        scan_sweep [$iterm getInst]
      }
    }
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_port_net { block name } {
  # Gives the port a net of its own, since tied outputs may share one.
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 711 "No scan port $name."
  }
  set net [$port getNet]
  if { $net != "NULL" && [llength [$net getBTerms]] > 1 } {
    $port disconnect
    set net "NULL"
  }
  if { $net == "NULL" } {
    set net_name $name
    for { set suffix 1 } { [$block findNet $net_name] != "NULL" } { incr suffix } {
      set net_name "${name}_$suffix"
    }
    set net [odb::dbNet_create $block $net_name]
    $port connect $net
  }
  return $net
}

proc scan_json { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  set scan 0
  foreach { plain twin } $::env(SCAN_MAP) {
    if { [string match "${twin}*" [[$inst getMaster] getName]] } {
      set scan 1
    }
  }
  if { !$scan } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 712 "Scan flop [$inst getName] is not placed."
  }
  set box [$inst getBBox]
  lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 713 "$total scan flops for $chain_count chains."
}

# Cut into chains of equal length, south to north
set flops [lsort -integer -index 1 $flops]
set chains {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set first [expr { $k * $total / $chain_count }]
  set last [expr { ($k + 1) * $total / $chain_count - 1 }]
  set group [lrange $flops $first $last]

  # Serpentine over an even number of strips, so that the chain starts and
  # ends on the east side, where the scan ports are.
  set low [lindex $group 0 1]
  set high [lindex $group end 1]
  set strip_height [expr { $::env(SCAN_STRIP_HEIGHT) * $dbu }]
  set strips [expr { max(2, 2 * round(($high - $low) / (2.0 * $strip_height))) }]
  set keyed {}
  foreach flop $group {
    lassign $flop x y inst
    set strip [expr { min($strips - 1, int(($y - $low) * $strips / double($high - $low + 1))) }]
    set key [expr { $strip % 2 == 0 ? -$x : $x }]
    lappend keyed [list $strip $key $inst $x $y]
  }
  # lsort is a merge sort, so the second sort keeps the order within a strip
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend chains $keyed
}

# Stitch: scan_in, flops through QN to SI, lockup latch, scan_out
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
if { $lockup_master == "NULL" } {
  utl::error FLW 714 "No lockup latch master $::env(SCAN_LOCKUP)."
}
set description {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [lindex $chains $k]
  set in_name "$::env(SCAN_IN)\[$k\]"
  set out_name "$::env(SCAN_OUT)\[$k\]"
  set previous [scan_port_net $block $in_name]
  set wire 0
  set last_x ""
  set names {}
  foreach item $chain {
    lassign $item strip key inst x y
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_net_${k}_[llength $names]"]
      $qn connect $previous
    }
    if { $last_x != "" } {
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
    lappend names [$inst getName]
  }

  # The lockup latch holds the last bit through the high phase, because the
  # next chain segment sits behind another clock tree.
  set out_net [scan_port_net $block $out_name]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_sweep $driver
    }
  }
  set last_inst [lindex $chain end 2]
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
  [$lockup findITerm Q] connect $out_net
  $lockup setLocation {*}[$last_inst getLocation]
  $lockup setPlacementStatus PLACED

  set length [llength $names]
  utl::info FLW 715 [format "Scan chain %d: %d flops, %.0f um, %s to %s." $k $length \
    [expr { double($wire) / $dbu }] [lindex $names 0] [lindex $names end]]
  lappend description [list $k $in_name $out_name $length [lindex $names 0] [lindex $names end] \
    [$lockup getName] $names]
}

# The latches come after the grid, so they get their supplies here.
global_connect

# Chain description for the shift simulation and the hand-off.
# Every scan flop inverts (ASAP7 scan flops have QN only), so a chain inverts when its length is odd.
set file [open $::env(SCAN_DESCRIPTION) w]
puts $file "\{"
puts $file "  \"design\": [scan_json [$block getName]],"
puts $file "  \"clock\": [scan_json $::env(SCAN_CLOCK)],"
puts $file "  \"scan_enable\": [scan_json $::env(SCAN_ENABLE)],"
puts $file "  \"chains\": \["
set separator ","
foreach entry $description {
  lassign $entry k in_name out_name length first last lockup names
  if { $k == $chain_count - 1 } {
    set separator ""
  }
  set quoted {}
  foreach name $names {
    lappend quoted [scan_json $name]
  }
  puts $file "    \{"
  puts $file "      \"chain\": $k,"
  puts $file "      \"scan_in\": [scan_json $in_name],"
  puts $file "      \"scan_out\": [scan_json $out_name],"
  puts $file "      \"length\": $length,"
  puts $file "      \"inversion_parity\": [expr { $length % 2 }],"
  puts $file "      \"first\": [scan_json $first],"
  puts $file "      \"last\": [scan_json $last],"
  puts $file "      \"lockup\": [scan_json $lockup],"
  puts $file "      \"flops\": \[[join $quoted {, }]\]"
  puts $file "    \}$separator"
}
puts $file "  \]"
puts $file "\}"
close $file
