# ----------------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains through the spine and the slices
# ----------------------------------------------------------------------------

proc scan_root_port { net } {
  # Follows clock pins and single-input cells back to an input port.
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          set inputs [list $iterm]
          break
        }
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_new_net { block stem } {
  set name $stem
  for { set suffix 1 } { [$block findNet $name] != "NULL" } { incr suffix } {
    set name "${stem}_$suffix"
  }
  return [odb::dbNet_create $block $name]
}

proc scan_sweep { inst } {
  # Removes a cell that drives nothing, then whatever fed only that cell.
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL"
         && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1 } {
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
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach driver $drivers {
        scan_sweep $driver
      }
    }
  }
}

proc scan_json { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set slice_ports $::env(SCAN_SLICE_PORTS)
set scan_master [lindex $::env(SCAN_MAP) 1]

# ============================================================================
# Slice chains
# ============================================================================

# Lengths and inversions of the slice's own chains, from its description
if { ![file readable $::env(SLICE_SCAN_DESCRIPTION)] } {
  utl::error FLW 821 "No slice scan description $::env(SLICE_SCAN_DESCRIPTION)."
}
set file [open $::env(SLICE_SCAN_DESCRIPTION)]
set text [read $file]
close $file
set slice_chains {}
foreach part [lrange [split [string map {"\"chain\":" \x01} $text] \x01] 1 end] {
  if { ![regexp {^\s*(\d+)} $part match index]
       || ![regexp {"length":\s*(\d+)} $part match length]
       || ![regexp {"inversion_parity":\s*(\d+)} $part match parity] } {
    utl::error FLW 822 "Unreadable chain in $::env(SLICE_SCAN_DESCRIPTION)."
  }
  dict set slice_chains $index [list $length $parity]
}
if { [dict size $slice_chains] != $slice_ports } {
  utl::error FLW 823 "The slice description has [dict size $slice_chains] chains, not $slice_ports."
}

# Slices by number
set slice_master [$db findMaster $::env(TOP_SLICE_MASTER)]
set slices {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $slice_master
       && [regexp $::env(TOP_SLICE_PATTERN) [string map {\\ {}} [$inst getName]] match number] } {
    dict set slices $number $inst
  }
}
if { [dict size $slices] != 2 * $chain_count } {
  utl::error FLW 824 "[dict size $slices] slices for $chain_count chains of two slices each."
}

# ============================================================================
# Top segments
# ============================================================================

# Scan flops of the spine with their clocks
set flops {}
foreach inst [$block getInsts] {
  if { ![string match "${scan_master}*" [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 825 "Scan flop [$inst getName] is not placed."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [scan_root_port $clock_net]
  if { [lsearch -exact $::env(TOP_SCAN_CLOCKS) $clock] < 0 } {
    utl::error FLW 826 "Scan flop [$inst getName] is clocked from '$clock'."
  }
  set box [$inst getBBox]
  lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst $clock]
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 827 "$total scan flops for $chain_count top segments."
}

# Segment k takes the k-th quarter of the flops from south to north, so
# the lower segments start near the scan ports and the upper ones run
# toward their slices.
set flops [lsort -integer -index 1 $flops]
set strip_height [expr { $::env(SCAN_STRIP_HEIGHT) * $dbu }]
set segments {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set group [lrange $flops [expr { $k * $total / $chain_count }] \
    [expr { ($k + 1) * $total / $chain_count - 1 }]]

  # Clock domains in the order of their mean height, each in a serpentine
  # over strips of rows, so the segment changes clock as seldom as it can.
  set domains {}
  foreach flop $group {
    dict lappend domains [lindex $flop 3] $flop
  }
  set ranked {}
  dict for { clock members } $domains {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend ranked [list [expr { double($sum) / [llength $members] }] $clock]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $ranked] {
    set clock [lindex $entry 1]
    set members [dict get $domains $clock]
    set low [lindex $members 0 1]
    set high [lindex $members end 1]
    set strips [expr { max(1, round(($high - $low) / $strip_height)) }]
    set keyed {}
    foreach flop $members {
      lassign $flop x y inst
      set strip [expr { min($strips - 1, int(($y - $low) * $strips / double($high - $low + 1))) }]
      lappend keyed [list $strip [expr { $strip % 2 == 0 ? $x : -$x }] $inst $x $y]
    }
    # lsort is stable, so the second sort keeps the order within a strip
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ordered [list $clock $keyed]
  }
  lappend segments $ordered
}

# ============================================================================
# Stitching
# ============================================================================

# scan_en, the clock of the last flops and the lockup latch
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set root_clock [lindex $::env(TOP_SCAN_CLOCKS) 0]
set root_clock_net [[$block findBTerm $root_clock] getNet]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set last_master [$db findMaster $::env(SCAN_LAST_FLOP)]
lassign $::env(SCAN_TIE_LOW) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
if { $enable_net == "NULL" || $root_clock_net == "NULL" || $lockup_master == "NULL"
     || $last_master == "NULL" || $tie_master == "NULL" } {
  utl::error FLW 828 "Missing scan enable, $root_clock net, $::env(SCAN_LOCKUP), $::env(SCAN_LAST_FLOP)\
    or $tie_name."
}

set description {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set in_port [$block findBTerm "$::env(SCAN_IN)\[$k\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$k\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    utl::error FLW 829 "No scan ports for chain $k."
  }
  set previous [$in_port getNet]
  if { $previous == "NULL" } {
    set previous [scan_new_net $block "$::env(SCAN_IN)_$k"]
    $in_port connect $previous
  }
  set items {}
  set length 0
  set parity 0
  set wire 0
  set last_point ""

  # Top segment k: flops through QN to SI, a lockup latch after each clock
  # domain. Every scan flop inverts.
  foreach domain [lindex $segments $k] {
    lassign $domain clock keyed
    set names {}
    foreach item $keyed {
      lassign $item strip key inst x y
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if { $previous == "NULL" } {
        set previous [scan_new_net $block "scan_top_${k}_[llength $names]"]
        $qn connect $previous
      }
      if { $last_point != "" } {
        set wire [expr { $wire + abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1]) }]
      }
      set last_point [list $x $y]
      lappend names [$inst getName]
    }
    set length [expr { $length + [llength $names] }]
    set parity [expr { ($parity + [llength $names]) % 2 }]
    lappend items [list flops $clock $names]

    # The latch holds the last bit through the high phase, because the next
    # flop hangs on another clock or behind another tree.
    set last_inst [lindex $keyed end 2]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$clock"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
    set previous [scan_new_net $block "scan_lockup_${k}_${clock}_q"]
    [$lockup findITerm Q] connect $previous
    $lockup setLocation {*}[$last_inst getLocation]
    $lockup setPlacementStatus PLACED
    lappend items [list lockup $clock [$lockup getName]]
  }
  set top_length $length

  # Slices 2k and 2k+1, chains 0 to 7 of each
  foreach number [list [expr { 2 * $k }] [expr { 2 * $k + 1 }]] {
    set slice [dict get $slices $number]
    for { set j 0 } { $j < $slice_ports } { incr j } {
      set in_pin [$slice findITerm "$::env(SCAN_IN)\[$j\]"]
      set out_pin [$slice findITerm "$::env(SCAN_OUT)\[$j\]"]
      if { [$in_pin getNet] != "NULL" } {
        $in_pin disconnect
      }
      $in_pin connect $previous
      # The slice's scan outputs were left open, so any net on them is
      # dropped for a new one.
      set old_net [$out_pin getNet]
      if { $old_net != "NULL" } {
        $out_pin disconnect
        if { [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0 } {
          odb::dbNet_destroy $old_net
        }
      }
      set previous [scan_new_net $block "scan_slice_${number}_$j"]
      $out_pin connect $previous
      lassign [dict get $slice_chains $j] slice_length slice_parity
      set length [expr { $length + $slice_length }]
      set parity [expr { ($parity + $slice_parity) % 2 }]
      lappend items [list slice [string map {\\ {}} [$slice getName]] $j $slice_length $slice_parity]
    }
  }

  # Last flop beside scan_out[k], so the port changes on the rising edge.
  # A net that the port shares with other loads is left to them, and a
  # driver of the port's own net is removed.
  set out_net [$out_port getNet]
  if { $out_net != "NULL" } {
    set loads [llength [$out_net getBTerms]]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 1 } {
      $out_port disconnect
      set out_net "NULL"
    }
  }
  if { $out_net == "NULL" } {
    set out_net [scan_new_net $block "$::env(SCAN_OUT)_$k"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_sweep $driver
    }
  }
  # Its D input is tied low, so that outside shift the long wire from the
  # last slice is no functional path.
  set last [odb::dbInst_create $block $last_master "scan_last_$k"]
  set tie [odb::dbInst_create $block $tie_master "scan_last_${k}_tie"]
  set tie_net [scan_new_net $block "scan_last_${k}_low"]
  [$tie findITerm $tie_pin] connect $tie_net
  [$last findITerm D] connect $tie_net
  [$last findITerm SI] connect $previous
  [$last findITerm SE] connect $enable_net
  [$last findITerm CLK] connect $root_clock_net
  [$last findITerm QN] connect $out_net
  set port_box [$out_port getBBox]
  foreach inst [list $last $tie] {
    $inst setLocation [$port_box xMin] [$port_box yMax]
    $inst setPlacementStatus PLACED
  }
  incr length
  set parity [expr { ($parity + 1) % 2 }]
  lappend items [list flops $root_clock [list [$last getName]]]

  utl::info FLW 830 [format "Scan chain %d: %d flops (%d in the spine, %.0f um), %d slice chains, parity %d." \
    $k $length $top_length [expr { double($wire) / $dbu }] [expr { 2 * $slice_ports }] $parity]
  lappend description [list $k [$in_port getName] [$out_port getName] $length $parity $items]
}

# The last flops and their ties are legalized where they stand, beside the
# ports, and kept there. Timing-driven placement would pull them toward the
# slice chains, whose paths only shift mode times, and leave the scan_out
# paths, which every mode times, long.
detailed_placement
for { set k 0 } { $k < $chain_count } { incr k } {
  foreach name [list "scan_last_$k" "scan_last_${k}_tie"] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# ============================================================================
# Description
# ============================================================================

# For the shift simulation and the hand-off. Slice chains are named by
# instance and number, and their flops stand in the slice's description.
set file [open $::env(SCAN_DESCRIPTION) w]
puts $file "\{"
puts $file "  \"design\": [scan_json [$block getName]],"
puts $file "  \"scan_enable\": [scan_json $::env(SCAN_ENABLE)],"
puts $file "  \"slice_description\": [scan_json [file tail $::env(SLICE_SCAN_DESCRIPTION)]],"
puts $file "  \"chains\": \["
foreach entry $description {
  lassign $entry k in_name out_name length parity items
  set parts {}
  foreach item $items {
    switch [lindex $item 0] {
      flops {
        set quoted [lmap name [lindex $item 2] { scan_json $name }]
        lappend parts "        \{\"kind\": \"flops\", \"clock\": [scan_json [lindex $item 1]],\
          \"length\": [llength $quoted], \"names\": \[[join $quoted {, }]\]\}"
      }
      lockup {
        lappend parts "        \{\"kind\": \"lockup\", \"clock\": [scan_json [lindex $item 1]],\
          \"name\": [scan_json [lindex $item 2]]\}"
      }
      slice {
        lassign $item kind instance index slice_length slice_parity
        lappend parts "        \{\"kind\": \"slice\", \"instance\": [scan_json $instance],\
          \"chain\": $index, \"length\": $slice_length, \"inversion_parity\": $slice_parity\}"
      }
    }
  }
  puts $file "    \{"
  puts $file "      \"chain\": $k,"
  puts $file "      \"scan_in\": [scan_json $in_name],"
  puts $file "      \"scan_out\": [scan_json $out_name],"
  puts $file "      \"length\": $length,"
  puts $file "      \"inversion_parity\": $parity,"
  puts $file "      \"order\": \["
  puts $file [join $parts ",\n"]
  puts $file "      \]"
  puts $file "    \}[expr { $k == $chain_count - 1 ? {} : {,} }]"
}
puts $file "  \]"
puts $file "\}"
close $file
