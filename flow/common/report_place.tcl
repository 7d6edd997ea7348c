# ----------------------------------------------------------------------------
# report_place.tcl  Size, timing and congestion of a laid-out design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Constraints
# The run fails on an unclocked register, an untimed endpoint, a loop or a
# generated clock without its master.
with_output_to_variable gaps {
  check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
}
if { [string trim $gaps] != "" } {
  puts $gaps
  utl::error FLW 771 "The constraints leave gaps."
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

# Size
set cells 0
set taps 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  switch -glob [$master getType] {
    BLOCK* {
      set macro_area [expr { $macro_area + $area }]
    }
    CORE_WELLTAP -
    ENDCAP* {
      incr taps
      set tap_area [expr { $tap_area + $area }]
    }
    default {
      incr cells
      set cell_area [expr { $cell_area + $area }]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set die [$block getDieArea]
puts $report [format "%-28s %10.3f x %.3f um" "die" \
  [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]
puts $report [format "%-28s %10.3f x %.3f um, %.0f um2" "core" \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $core_area]
puts $report [format "%-28s %10d, %.1f um2" "cells" $cells $cell_area]
puts $report [format "%-28s %10d, %.1f um2" "taps" $taps $tap_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.1f %%" "utilization" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]

# Timing
# The setup figures are those of the slow corner, which is the worst one.
foreach { label command } {
  "setup"           { report_worst_slack -max -digits 1 }
  "setup"           { report_tns -max -digits 1 }
  "hold"            { report_worst_slack -min -digits 1 }
  "hold"            { report_tns -min -digits 1 }
} {
  with_output_to_variable text $command
  puts $report [format "%-28s %s" $label [string trim $text]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_slow.rpt

# Congestion, from a global route that is not kept
if { [env_var_equals REPORT_ROUTE 1] } {
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_grt.rpt
  with_output_to_variable text { report_worst_slack -max -digits 1 }
  set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt a]
  puts $report [format "%-28s %s" "setup on global routes" [string trim $text]]
  close $report
}

puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]
