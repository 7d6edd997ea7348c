# ----------------------------------------------------------------------------
# ram_clocks.tcl  Take the RAMs' clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder would put the RAMs on a macro tree of their own, clocked
# well ahead of the flops, and hold repair would then pad every RAM input.
# Their clock pins are taken off here and hung on the register tree once it
# is built (post_cts.tcl).

set ::ram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [lsearch -exact $::env(RAM_MASTERS) [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set iterm [$inst findITerm $::env(RAM_CLOCK_PIN)]
  if { [$iterm getNet] == "NULL" } {
    continue
  }
  lappend ::ram_clock_nets $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
utl::info FLW 751 "[expr { [llength $::ram_clock_nets] / 2 }] RAM clock pins taken off the tree."
