# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan rules of a placed slice
# ----------------------------------------------------------------------------

# Run in openroad with DEF, LEFS, CONFIG and SCAN_DESCRIPTION set. A rule
# that cannot be judged counts as failed.

# ============================================================================
# Targets
# ============================================================================

set target_utilization  54.0
set utilization_band    4.0
set target_aspect       1.8
set aspect_band         0.05
set target_chains       8
set chain_balance       0.05
set top_layer           M6
set lockup_prefix       DLL
set scan_prefix         SDFH
set scan_enable_fanout  64

# ============================================================================
# Results
# ============================================================================

set passed 0
set failed 0

proc judge { rule ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $rule: $detail"
  } else {
    incr failed
    puts "FAIL $rule: $detail"
  }
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "$::env(CONFIG) sets no $name"
  }
  return [dict get $settings $name]
}

proc layer_number { name } {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Loads of a net that lead on through buffers and inverters
proc chain_loads { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match "${::scan_prefix}*" $master] && $pin == "SI" } {
      lappend found $iterm
    } elseif { [string match "${::lockup_prefix}*" $master] && $pin == "D" } {
      lappend found $iterm
    } elseif { $depth < 8 && ([string match BUF* $master] || [string match INV* $master]
      || [string match HB* $master]) } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend found {*}[chain_loads [$out getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# Output port that a net reaches through buffers
proc port_behind { net depth } {
  if { $net == "NULL" || $depth > 8 } {
    return "nothing"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master]) } {
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] } {
          return [port_behind [$out getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return "nothing"
}

proc run_checks { } {
  global dbu settings
  global target_utilization utilization_band target_aspect aspect_band
  global target_chains chain_balance top_layer scan_enable_fanout

  # ==========================================================================
  # Inputs
  # ==========================================================================

  set settings {}
  set file [open $::env(CONFIG)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line match name value] } {
      dict set settings $name $value
    }
  }
  close $file

  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # ==========================================================================
  # Flow settings
  # ==========================================================================

  judge settings/top_layer [expr { [setting MAX_ROUTING_LAYER] == $top_layer }] \
    "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $top_layer"
  judge settings/chains [expr { [setting SCAN_CHAINS] == $target_chains }] \
    "SCAN_CHAINS [setting SCAN_CHAINS], target $target_chains"
  set core_setting [lmap value [setting CORE_AREA] { expr { round($value * $dbu) } }]
  set core_actual [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set drift 0
  foreach want $core_setting have $core_actual {
    set drift [expr { max($drift, abs($want - $have)) }]
  }
  judge settings/core [expr { $drift <= [[[[ord::get_db] getTech] findLayer M2] getPitch] }] \
    "CORE_AREA [setting CORE_AREA] against the layout's, off by [um $drift] um"

  # ==========================================================================
  # Outline and utilization
  # ==========================================================================

  set aspect [expr { double([$core dy]) / [$core dx] }]
  judge outline/aspect [expr { abs($aspect - $target_aspect) <= $aspect_band }] \
    [format "core %.3f x %.3f um, 1:%.3f" [um [$core dx]] [um [$core dy]] $aspect]

  set unplaced 0
  set cell_area 0.0
  set macro_area 0.0
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      lappend macros $inst
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![$master isFiller] } {
      lappend cells $inst
      set cell_area [expr { $cell_area + $area }]
    }
  }
  judge placement/placed [expr { $unplaced == 0 }] "$unplaced instances unplaced"
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  judge outline/utilization \
    [expr { abs($utilization - $target_utilization) <= $utilization_band }] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
      $utilization $cell_area $macro_area $core_area $target_utilization]

  # ==========================================================================
  # Tag RAMs
  # ==========================================================================

  set ram_master [setting SLICE_RAM_MASTER]
  set pattern [setting SLICE_RAM_PATTERN]
  set rams {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] != $ram_master } {
      continue
    }
    if { [regexp $pattern [string map {\\ {}} [$inst getName]] match bank pair] } {
      dict set rams $bank $pair $inst
    }
  }
  set count 0
  foreach bank [dict keys $rams] {
    incr count [dict size [dict get $rams $bank]]
  }
  judge rams/count [expr { $count == 8 && [llength $macros] == 8 }] \
    "$count tag RAMs matched of [llength $macros] macros"

  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set channel [expr { round([setting SLICE_RAM_CHANNEL] * $dbu) }]
  foreach bank { 0 1 } {
    foreach pair { 0 1 2 3 } {
      if { ![dict exists $rams $bank $pair] } {
        judge rams/$bank/$pair 0 "missing"
        continue
      }
      set inst [dict get $rams $bank $pair]
      set box [$inst getBBox]
      set name "rams/bank$bank/pair$pair"

      # Row: bank 0 on the south edge of the core, bank 1 on the north edge
      if { $bank == 0 } {
        set gap [expr { [$box yMin] - [$core yMin] }]
      } else {
        set gap [expr { [$core yMax] - [$box yMax] }]
      }
      judge $name/row [expr { $gap >= 0 && $gap <= $pitch }] \
        "[um $gap] um from the core edge"

      # Pins face the channel of the pair, control pins face the band
      set pin_box [[$inst findITerm clk] getBBox]
      set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set east [expr { abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) }]
      set facing [expr { $pair % 2 == 0 ? $east : !$east }]
      set top [expr { abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) }]
      set band [expr { $bank == 0 ? $top : !$top }]
      judge $name/orientation [expr { $facing && $band }] \
        "[$inst getOrient], pins on the [expr { $east ? "east" : "west" }] edge,\
        control pins at the [expr { $top ? "top" : "bottom" }]"

      # Columns: outer RAMs on the core edge, channels of the set width
      if { $pair == 0 } {
        set ok [expr { [$box xMin] == [$core xMin] }]
        set detail "[um [expr { [$box xMin] - [$core xMin] }]] um from the west core edge"
      } elseif { $pair == 3 } {
        set ok [expr { [$box xMax] == [$core xMax] }]
        set detail "[um [expr { [$core xMax] - [$box xMax] }]] um from the east core edge"
      } else {
        set neighbour [dict get $rams $bank [expr { $pair == 1 ? 0 : 3 }]]
        set other [$neighbour getBBox]
        set width [expr { $pair == 1 ? [$box xMin] - [$other xMax] : [$other xMin] - [$box xMax] }]
        set ok [expr { abs($width - $channel) <= 1 }]
        set detail "channel [um $width] um, set [um $channel] um"
      }
      judge $name/column $ok $detail
    }
  }

  # ==========================================================================
  # Keep-outs
  # ==========================================================================

  set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
  set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
  set intruders 0
  set example ""
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr { [$box xMin] - $halo_x }]
    set y0 [expr { [$box yMin] - $halo_y }]
    set x1 [expr { [$box xMax] + $halo_x }]
    set y1 [expr { [$box yMax] + $halo_y }]
    foreach inst $cells {
      set cell [$inst getBBox]
      if { [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1 } {
        incr intruders
        set example [$inst getName]
      }
    }
  }
  judge keepout/rams [expr { $intruders == 0 }] \
    "$intruders cells within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um\
    of a macro $example"

  # ==========================================================================
  # Pins
  # ==========================================================================

  set height [[[ord::get_db] findMaster $ram_master] getHeight]
  set band_low [expr { [$core yMin] + $height }]
  set band_high [expr { [$core yMax] - $height }]
  set misplaced {}
  set lanes {}
  set high_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig [[$bterm getNet] getSigType]
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      lappend misplaced "$name unplaced"
      continue
    }
    if { $sig == "POWER" || $sig == "GROUND" } {
      set layers {}
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
      judge pins/$name [expr { [dict keys $layers] == $top_layer }] \
        "supply pins on [dict keys $layers], for the top's straps above $top_layer"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if { [layer_number $layer] > [layer_number $top_layer] } {
      incr high_pins
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [regexp {^lane_(in|out)\[([0-9]+)\]$} $name match way bit] } {
      set edge [expr { $way == "in" ? [$die yMin] : [$die yMax] }]
      set at_edge [expr { $way == "in" ? [$box yMin] == $edge : [$box yMax] == $edge }]
      if { !$at_edge || $layer != "M5" } {
        lappend misplaced "$name on $layer at [um $x] [um $y]"
      }
      dict set lanes $bit $way $x
    } elseif { [$box xMax] != [$die xMax] || $y < $band_low || $y > $band_high } {
      lappend misplaced "$name on $layer at [um $x] [um $y]"
    }
  }
  judge pins/sides [expr { [llength $misplaced] == 0 }] \
    "[llength $misplaced] pins off their edge or band [lrange $misplaced 0 3]"
  judge pins/layers [expr { $high_pins == 0 }] "$high_pins signal pins above $top_layer"

  set skewed 0
  dict for { bit ways } $lanes {
    if { ![dict exists $ways in] || ![dict exists $ways out] \
      || [dict get $ways in] != [dict get $ways out] } {
      incr skewed
    }
  }
  judge pins/lanes [expr { [dict size $lanes] == 576 && $skewed == 0 }] \
    "[dict size $lanes] lane bits, $skewed with lane_in and lane_out at different x"

  # ==========================================================================
  # Supplies
  # ==========================================================================

  set floating 0
  set example ""
  foreach inst [concat $cells $macros] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr floating
        set example "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge supply/pins [expr { $floating == 0 }] "$floating supply pins off their net $example"

  # ==========================================================================
  # Routing layers
  # ==========================================================================

  set high_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer] } {
          incr high_wires
        }
      }
    }
  }
  judge routing/supply [expr { $high_wires == 0 }] "$high_wires supply shapes above $top_layer"

  # ==========================================================================
  # Scan chains
  # ==========================================================================

  set scan_in [setting SCAN_IN]
  set scan_out [setting SCAN_OUT]
  set total 0
  foreach inst $cells {
    if { [string match "${::scan_prefix}*" [[$inst getMaster] getName]] } {
      incr total
    }
  }
  set lengths {}
  set visited 0
  for { set k 0 } { [$block findBTerm "$scan_in\[$k\]"] != "NULL" } { incr k } {
    set net [[$block findBTerm "$scan_in\[$k\]"] getNet]
    set length 0
    set wire 0
    set last ""
    set ending "no lockup latch"
    while { $net != "NULL" } {
      set loads [chain_loads $net 0]
      if { [llength $loads] != 1 } {
        set ending "[llength $loads] scan loads after $length flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if { [string match "${::lockup_prefix}*" [[$inst getMaster] getName]] } {
        set ending "lockup [$inst getName] to [port_behind [[$inst findITerm Q] getNet] 0]"
        break
      }
      incr length
      set box [$inst getBBox]
      set here [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { $last != "" } {
        set wire [expr { $wire + abs([lindex $here 0] - [lindex $last 0]) \
          + abs([lindex $here 1] - [lindex $last 1]) }]
      }
      set last $here
      set net [[$inst findITerm QN] getNet]
    }
    incr visited $length
    lappend lengths $length
    judge scan/chain$k [expr { $ending == "lockup [$inst getName] to $scan_out\[$k\]" }] \
      [format "%d flops, %.0f um between them, %s" $length [um $wire] $ending]
  }
  set chains [llength $lengths]
  judge scan/count [expr { $chains == $target_chains }] "$chains chains, target $target_chains"
  judge scan/coverage [expr { $visited == $total }] \
    "$visited of $total scan flops on a chain"
  if { $chains > 0 } {
    set mean [expr { double([tcl::mathop::+ {*}$lengths]) / $chains }]
    set spread [expr { $mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, \
      $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0 }]
    judge scan/balance [expr { $mean > 0 && $spread <= $chain_balance }] \
      [format "lengths %s, %.2f%% from the mean %.1f" $lengths [expr { 100 * $spread }] $mean]
  }

  # The description for the shift simulation must match the netlist.
  set file [open $::env(SCAN_DESCRIPTION)]
  set text [read $file]
  close $file
  set described [regexp -all -inline {"length": ([0-9]+)} $text]
  set described [lmap { match value } $described { set value }]
  judge scan/description [expr { $described == $lengths }] \
    "described lengths $described"

  # scan_en reaches the SE pins through a buffer tree
  set enable [[$block findBTerm [setting SCAN_ENABLE]] getNet]
  set worst 0
  set reached 0
  set queue [list $enable]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SE" } {
        if { [string match "${::scan_prefix}*" $master] } {
          incr reached
        }
      } elseif { [string match BUF* $master] || [string match INV* $master]
        || [string match HB* $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
    set worst [expr { max($worst, $fanout) }]
  }
  judge scan/enable_tree [expr { $reached == $total && $worst <= $scan_enable_fanout }] \
    "$reached of $total scan flops reached, largest fanout $worst, limit $scan_enable_fanout"
}

if { [catch { run_checks } message] } {
  incr failed
  puts "FAIL check: $message"
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
