# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops for the top's clk and axi_clk registers
# ----------------------------------------------------------------------------

# The shared swap takes one clock at a time, so it runs once per clock.
set swap_script [file join [file dirname [info script]] .. common scan_swap.tcl]
foreach clock $::env(TOP_SCAN_CLOCKS) {
  set ::env(SCAN_CLOCK) $clock
  source $swap_script
}
