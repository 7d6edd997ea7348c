# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap plain flops for their scan twins
# ----------------------------------------------------------------------------

proc scan_clock_root { net } {
  # Buffers, inverters and clock gates are followed back to an input port.
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    set clock_input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      lappend inputs $iterm
      if { [[$iterm getMTerm] getName] == "CLK" } {
        set clock_input $iterm
      }
    }
    if { $clock_input != "" } {
      set net [$clock_input getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if { $enable_port == "NULL" } {
  utl::error FLW 701 "No scan enable port $::env(SCAN_ENABLE)."
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# Candidate flops
set excluded 0
set foreign 0
set swaps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach { plain scan } $::env(SCAN_MAP) {
    if { [string match "${plain}*" $master_name] } {
      set twin $scan[string range $master_name [string length $plain] end]
    }
  }
  if { $twin == "" } {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    incr excluded
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" || [scan_clock_root $clock_net] != $::env(SCAN_CLOCK) } {
    incr foreign
    continue
  }
  set twin_master [$db findMaster $twin]
  if { $twin_master == "NULL" } {
    utl::error FLW 702 "No scan master $twin for $name."
  }
  lappend swaps $inst $twin_master
}

# Swap, keeping each flop's name
foreach { inst twin_master } $swaps {
  set name [$inst getName]
  set nets {}
  foreach pin { D CLK QN } {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  foreach { pin net } $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}

# Left unscanned
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match *DFF* $master_name] } {
    dict incr unscanned $master_name
  }
}
utl::info FLW 703 "Scan swap: [expr {[llength $swaps] / 2}] flops, $excluded excluded by name,\
  $foreign on other clocks."
dict for { master count } $unscanned {
  utl::info FLW 704 "Unscanned: $count $master."
}
