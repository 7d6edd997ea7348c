# ----------------------------------------------------------------------------
# scan_chains.tcl  Readable scan-chain description from the flow JSON
# ----------------------------------------------------------------------------

package require json

if { [llength $argv] != 2 } {
  puts stderr "usage: tclsh scan_chains.tcl DESCRIPTION.json OUTPUT.txt"
  exit 2
}
lassign $argv source target

proc fail { message } {
  puts stderr "scan_chains: $message"
  exit 1
}

proc need { record key where } {
  if { ![dict exists $record $key] } {
    fail "$where has no \"$key\""
  }
  return [dict get $record $key]
}

proc group { number } {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set file [open $source r]
if { [catch { set description [json::json2dict [read $file]] } message] } {
  fail "$source is not JSON: $message"
}
close $file

set design [need $description design $source]
set enable [need $description scan_enable $source]
set chains [need $description chains $source]
if { [llength $chains] == 0 } {
  fail "$source lists no chains"
}

# ============================================================================
# Parts of each chain
# ============================================================================

# A part is {kind clock length inversion name cells}. Every scan flop passes
# data on from its inverted output, so a run of flops inverts when its length
# is odd. The lockup latches do not invert and add no shift cycle.
set rows {}
set parts {}
set flop_count 0
foreach chain $chains {
  set index [need $chain chain "a chain"]
  set where "chain $index"
  set length [need $chain length $where]
  set parity [need $chain inversion_parity $where]
  set list {}

  if { [dict exists $chain order] } {
    foreach item [dict get $chain order] {
      switch -- [need $item kind "a part of $where"] {
        flops {
          set names [need $item names "a part of $where"]
          if { [llength $names] != [need $item length "a part of $where"] } {
            fail "$where: a run of [dict get $item length] flops names [llength $names]"
          }
          lappend list [list flops [need $item clock $where] [llength $names] \
            [expr { [llength $names] % 2 }] "" $names]
        }
        lockup {
          lappend list [list lockup [need $item clock $where] 0 0 [need $item name $where] {}]
        }
        slice {
          set name "[need $item instance $where] chain [need $item chain $where]"
          lappend list [list slice clk [need $item length $where] \
            [need $item inversion_parity $where] $name {}]
        }
        default {
          fail "$where: unknown part [dict get $item kind]"
        }
      }
    }
  } else {
    set clock [need $description clock $source]
    set names [need $chain flops $where]
    lappend list [list flops $clock [llength $names] [expr { [llength $names] % 2 }] "" $names]
    lappend list [list lockup $clock 0 0 [need $chain lockup $where] {}]
  }

  # The parts must add up to the chain's own length and inversion.
  set total 0
  set inversion 0
  set clocks {}
  set latches {}
  foreach part $list {
    lassign $part kind clock part_length part_parity name
    incr total $part_length
    set inversion [expr { $inversion ^ $part_parity }]
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    if { $kind == "lockup" } {
      lappend latches $name
    }
  }
  if { $total != $length } {
    fail "$where: its parts hold $total cells, but its length is $length"
  }
  if { $inversion != $parity } {
    fail "$where: its parts give inversion $inversion, but the chain has $parity"
  }

  incr flop_count $length
  lappend rows [list $index [need $chain scan_in $where] [need $chain scan_out $where] \
    $length $parity [join $clocks ", "] [join $latches ", "]]
  lappend parts $index $list
}

# ============================================================================
# Text
# ============================================================================

set out [open $target.part w]

set title "Scan chains of $design"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out [format "%-14s %s" "Scan enable" "$enable, high in shift"]
puts $out [format "%-14s %s" "Chains" [llength $chains]]
puts $out [format "%-14s %s" "Scan cells" [group $flop_count]]
puts $out [format "%-14s %s" "Source" [file tail $source]]
puts $out ""
puts $out "Length counts scan flops. Lockup latches add no shift cycle."
puts $out "Inversion 1 means that scan_out gives the complement of the bit"
puts $out "shifted in at scan_in. Cells are named as in the netlist and DEF."
puts $out ""

set format "%-5s  %-11s  %-12s  %6s  %9s  %-12s  %s"
puts $out [format $format Chain "Scan in" "Scan out" Length Inversion Clocks "Lockup latches"]
puts $out [format $format ----- ----------- ------------ ------ --------- ------------ --------------]
foreach row $rows {
  puts $out [format $format {*}$row]
}

# Parts and order, from scan_in to scan_out
foreach {index list} $parts {
  puts $out ""
  set heading "Chain $index, from scan_in to scan_out"
  puts $out $heading
  puts $out [string repeat - [string length $heading]]
  set position 0
  foreach part $list {
    lassign $part kind clock part_length part_parity name names
    switch -- $kind {
      flops {
        foreach cell $names {
          incr position
          puts $out [format "%11d  %-7s  %s" $position $clock $cell]
        }
      }
      lockup {
        puts $out [format "%11s  %-7s  %s (lockup latch)" "" $clock $name]
      }
      slice {
        set first [expr { $position + 1 }]
        incr position $part_length
        puts $out [format "%11s  %-7s  %s, %d cells, inversion %d" "$first-$position" $clock \
          $name $part_length $part_parity]
      }
    }
  }
}

close $out
file rename -force $target.part $target
puts "scan_chains: $design, [llength $chains] chains, [group $flop_count] scan cells"
