# ----------------------------------------------------------------------------
# scan_chains.tcl  Chain lengths, balance and lockup latches at both levels
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]
package require json

set balance_pct 5.0
set scan_flop   SDFH*
set lockup      DLL*
set passive     {BUF* HB* INV*}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc description { path } {
  require_file $path
  set file [open $path]
  set text [read $file]
  close $file
  return [json::json2dict $text]
}

# Scan loads of a net, through buffers and inverters, each with the number
# of inversions on the way: {kind object inversions}
proc scan_loads { net inversions } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      if { [regexp {^scan_in\[([0-9]+)\]$} $pin match chain] } {
        lappend found [list block $iterm $inversions]
      }
    } elseif { [string match $::scan_flop [$master getName]] } {
      if { $pin == "SI" } {
        lappend found [list flop $iterm $inversions]
      }
    } elseif { [string match $::lockup [$master getName]] || [string match DHL* [$master getName]] } {
      if { $pin == "D" } {
        lappend found [list latch $iterm $inversions]
      }
    } elseif { [matches [$master getName] $::passive] } {
      set step [expr { [string match INV* [$master getName]] ? 1 : 0 }]
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend found {*}[scan_loads [$out getNet] [expr { $inversions + $step }]]
        }
      }
    }
  }
  return $found
}

# Port that clocks a pin, through the tree's buffers, inverters and gates
proc clock_root { iterm } {
  global root_of
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return none
  }
  set name [$net getName]
  if { [info exists root_of($name)] } {
    return $root_of($name)
  }
  set root none
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if { $root == "none" } {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if { [$input isInputSignal] && ($pin == "A" || $pin == "CLK") } {
          set root [clock_root $input]
        }
      }
    }
  }
  set root_of($name) $root
  return $root
}

# Instance names without the DEF's escapes, as the descriptions give them
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Elements of the chain from port scan_in[k]. A slice block contributes the
# length and parity that its own trace gave.
proc trace_chain { block chain slice_chains } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    error "no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set elements {}
  set parity 0
  set length 0
  set ending ""
  while { 1 } {
    set loads [scan_loads $net 0]
    if { [llength $loads] != 1 } {
      set ending "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    set parity [expr { ($parity + $inversions) % 2 }]
    if { $kind == "port" } {
      set ending [$object getName]
      break
    }
    if { $kind == "block" } {
      set inst [$object getInst]
      regexp {\[([0-9]+)\]$} [[$object getMTerm] getName] match inner
      lassign [dict get $slice_chains $inner] inner_length inner_parity
      lappend elements [list slice [plain [$inst getName]] $inner $inner_length]
      incr length $inner_length
      set parity [expr { ($parity + $inner_parity) % 2 }]
      set net [output_net $inst "scan_out\[$inner\]"]
      continue
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if { $kind == "latch" } {
      lappend elements [list lockup [plain [$inst getName]] [clock_root [$inst findITerm CLK]] $master]
      set net [output_net $inst Q]
    } else {
      lappend elements [list flop [$inst getName] [clock_root [$inst findITerm CLK]]]
      incr length
      set parity [expr { 1 - $parity }]
      set net [output_net $inst QN]
    }
  }
  return [dict create elements $elements length $length parity $parity ending $ending]
}

# Consecutive flops of one clock as one segment, as the descriptions have them
proc segments { elements } {
  set result {}
  foreach element $elements {
    lassign $element kind name clock
    if { $kind == "flop" } {
      if { [llength $result] && [lindex $result end 0] == "flops" && [lindex $result end 1] == $clock } {
        lset result end 2 [expr { [lindex $result end 2] + 1 }]
      } else {
        lappend result [list flops $clock 1]
      }
    } else {
      lappend result $element
    }
  }
  return $result
}

proc spread_pct { lengths } {
  set mean [expr { double([tcl::mathop::+ {*}$lengths]) / [llength $lengths] }]
  set worst 0.0
  foreach length $lengths {
    set worst [expr { max($worst, abs($length - $mean) / $mean) }]
  }
  return [list [expr { 100.0 * $worst }] $mean]
}

run_check chains {
  set faults {}

  # ==========================================================================
  # Slice
  # ==========================================================================

  set described [description $::env(SLICE_DESCRIPTION)]
  set block [read_layout $::env(SLICE_DEF)]
  set slice_chains {}
  set slice_lengths {}
  foreach chain [dict get $described chains] {
    set k [dict get $chain chain]
    set trace [trace_chain $block $k {}]
    set segments [segments [dict get $trace elements]]
    set length [dict get $trace length]
    set parity [dict get $trace parity]
    dict set slice_chains $k [list $length $parity]
    lappend slice_lengths $length
    puts "  slice chain $k: $length flops, parity $parity, ends at [dict get $trace ending]"

    if { $length != [dict get $chain length] || $parity != [dict get $chain inversion_parity] } {
      lappend faults "slice chain $k has $length flops at parity $parity, described\
        [dict get $chain length] at [dict get $chain inversion_parity]"
    }
    if { [dict get $trace ending] != "scan_out\[$k\]" } {
      lappend faults "slice chain $k ends at [dict get $trace ending]"
    }

    # One clock, and a lockup latch of that clock just before scan_out
    set last [lindex $segments end]
    if { [lindex $last 0] != "lockup" || ![string match $lockup [lindex $last 3]] } {
      lappend faults "slice chain $k does not end in a lockup latch"
    } elseif { [lindex $last 1] != [dict get $chain lockup] } {
      lappend faults "slice chain $k ends in [lindex $last 1], described [dict get $chain lockup]"
    }
    if { [llength $segments] != 2 || [lindex $segments 0 1] != [lindex $last 2] } {
      lappend faults "slice chain $k has [expr { [llength $segments] - 1 }] segments of clocks\
        [lsort -unique [lmap segment $segments { lindex $segment 1 }]]"
    }
  }
  lassign [spread_pct $slice_lengths] slice_spread slice_mean
  if { $slice_spread > $balance_pct } {
    lappend faults [format "slice chains %.2f%% from their mean" $slice_spread]
  }

  # ==========================================================================
  # Top
  # ==========================================================================

  array unset ::root_of
  set described [description $::env(TOP_DESCRIPTION)]
  set block [read_layout $::env(TOP_DEF)]
  set top_lengths {}
  set lockups 0
  foreach chain [dict get $described chains] {
    set k [dict get $chain chain]
    set trace [trace_chain $block $k $slice_chains]
    set segments [segments [dict get $trace elements]]
    set length [dict get $trace length]
    set parity [dict get $trace parity]
    lappend top_lengths $length
    puts "  top chain $k: $length flops, parity $parity, [llength $segments] segments,\
      ends at [dict get $trace ending]"

    if { $length != [dict get $chain length] || $parity != [dict get $chain inversion_parity] } {
      lappend faults "top chain $k has $length flops at parity $parity, described\
        [dict get $chain length] at [dict get $chain inversion_parity]"
    }
    if { [dict get $trace ending] != "scan_out\[$k\]" } {
      lappend faults "top chain $k ends at [dict get $trace ending]"
    }

    # The netlist's segments, in the described order
    set order [dict get $chain order]
    if { [llength $order] != [llength $segments] } {
      lappend faults "top chain $k has [llength $segments] segments, described [llength $order]"
    }
    foreach want $order have $segments {
      set kind [dict get $want kind]
      switch $kind {
        flops { set expected [list flops [dict get $want clock] [dict get $want length]] }
        lockup { set expected [list lockup [dict get $want name] [dict get $want clock]] }
        slice { set expected [list slice [dict get $want instance] [dict get $want chain] [dict get $want length]] }
      }
      if { [lrange $have 0 [expr { [llength $expected] - 1 }]] != $expected } {
        lappend faults "top chain $k has \[$have\] where \[$expected\] is described"
        break
      }
    }

    # A lockup latch of the launching clock wherever the clock changes and
    # before every slice, and a flop last
    set previous ""
    foreach segment $segments {
      set kind [lindex $segment 0]
      if { $kind == "lockup" } {
        incr lockups
        if { ![string match $lockup [lindex $segment 3]] } {
          lappend faults "top chain $k has [lindex $segment 3] as lockup [lindex $segment 1]"
        }
        if { [lindex $previous 0] == "flops" && [lindex $previous 1] != [lindex $segment 2] } {
          lappend faults "lockup [lindex $segment 1] is on [lindex $segment 2] after flops on [lindex $previous 1]"
        }
      } elseif { [lindex $previous 0] == "flops" } {
        if { $kind == "slice" || ($kind == "flops" && [lindex $segment 1] != [lindex $previous 1]) } {
          lappend faults "top chain $k passes from [lindex $previous 1] flops to \[$segment\] without a lockup"
        }
      }
      set previous $segment
    }
    if { [lindex $segments end 0] != "flops" || [lindex $segments end 2] != 1 } {
      lappend faults "top chain $k does not end in one flop"
    }
  }
  lassign [spread_pct $top_lengths] top_spread top_mean
  if { $top_spread > $balance_pct } {
    lappend faults [format "top chains %.2f%% from their mean" $top_spread]
  }

  set figures [format "slice %d chains of %d to %d flops, %.2f%% from the mean; top %d chains of %d to %d,\
    %.2f%% from the mean, %d lockups; limit %.0f%% (%s, %s)" \
    [llength $slice_lengths] [tcl::mathfunc::min {*}$slice_lengths] [tcl::mathfunc::max {*}$slice_lengths] $slice_spread \
    [llength $top_lengths] [tcl::mathfunc::min {*}$top_lengths] [tcl::mathfunc::max {*}$top_lengths] $top_spread \
    $lockups $balance_pct [file tail $::env(SLICE_DEF)] [file tail $::env(TOP_DEF)]]
  foreach fault $faults {
    puts "  fault: $fault"
  }
  if { [llength $faults] } {
    verdict chains 0 "[llength $faults] faults, first: [lindex $faults 0]; $figures"
  }
  verdict chains 1 $figures
}
