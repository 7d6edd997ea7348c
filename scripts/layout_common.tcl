# ----------------------------------------------------------------------------
# layout_common.tcl  Layout loading and verdicts for the checks
# ----------------------------------------------------------------------------

proc require_file { path } {
  if { ![file isfile $path] } {
    error "no file $path"
  }
}

# The LEFs in LEFS once, then one DEF at a time
proc read_layout { def } {
  if { [[ord::get_db] getTech] == "NULL" } {
    foreach lef $::env(LEFS) {
      require_file $lef
      read_lef $lef
    }
  }
  if { [[ord::get_db] getChip] != "NULL" } {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  require_file $def
  read_def $def
  return [ord::get_db_block]
}

proc um2 { block width height } {
  set dbu [$block getDbUnitsPerMicron]
  return [expr { double($width) * $height / $dbu / $dbu }]
}

# Fill, decap and tap cells carry no logic.
proc is_logic_cell { master } {
  if { [$master isBlock] || [$master isFiller] } {
    return 0
  }
  return [expr { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

# One verdict line, and the exit status with it
proc verdict { check passed text } {
  puts "[expr { $passed ? "PASS" : "FAIL" }] $check: $text"
  exit [expr { $passed ? 0 : 1 }]
}

# A check that stops on an error fails with the error as its figure.
proc run_check { check body } {
  if { [catch { uplevel #0 $body } message] } {
    verdict $check 0 "could not run: [lindex [split $message "\n"] 0]"
  }
}
