# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold of one mode and corner
# ----------------------------------------------------------------------------

# MODE, CORNER and REPORT come from the caller, with what
# timing_design.tcl reads.

set ::env(LEVEL) top
source [file join [file dirname [info script]] timing_design.tcl]

# ============================================================================
# Slack
# ============================================================================

close [open $::env(REPORT) w]
foreach side { max min } {
  set check [expr { $side == "max" ? "setup" : "hold" }]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max -1e-6]]
  puts [format "RESULT %s %s %s wns %.1f tns %.1f failing %d" $::env(MODE) $::env(CORNER) $check \
    [expr { 1e12 * [sta::worst_slack_cmd $side] }] [expr { 1e12 * [sta::total_negative_slack_cmd $side] }] $failing]

  # The worst endpoints of each clock and the worst path, for the run record
  foreach clock { clk axi_clk tck } {
    if { [llength [get_clocks -quiet $clock]] } {
      report_checks -path_delay $side -group_path_count 5 -path_group $clock -format end >> $::env(REPORT)
    }
  }
  report_checks -path_delay $side -format full_clock -fields { fanout cap slew } >> $::env(REPORT)
}
