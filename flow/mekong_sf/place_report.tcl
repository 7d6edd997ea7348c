# ----------------------------------------------------------------------------
# place_report.tcl  Timing and congestion of the placed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Timing at SS with OCV, the slices by their views
puts "==== summary"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach group { clk axi_clk tck } {
  puts "==== worst paths of $group"
  report_checks -path_delay max -path_group $group -group_path_count 5 \
    -unique_paths_to_endpoint -fields { fanout input_pin } -format full
}
# Failing endpoints by the units at the two ends of their worst paths
puts "==== endpoints under zero slack, by units"
foreach group { clk axi_clk tck } {
  set units {}
  foreach path [find_timing_paths -path_delay max -path_group $group \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set ends {}
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [get_full_name $end]
      regexp {^[^./]+} $name name
      regsub {\[.*} $name {} name
      lappend ends $name
    }
    set key [join $ends " -> "]
    set slack [get_property $path slack]
    if { ![dict exists $units $key] } {
      dict set units $key [list 0 $slack]
    }
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr { min($worst, $slack) }]]
  }
  puts "$group: [tcl::mathop::+ 0 {*}[lmap {key value} $units { lindex $value 0 }]] endpoints"
  foreach {key value} [lsort -stride 2 -index {1 1} -real $units] {
    puts [format "  %-50s %6d  worst %8.1f" $key {*}$value]
  }
}
puts "==== hold"
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion estimate
puts "==== congestion"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
