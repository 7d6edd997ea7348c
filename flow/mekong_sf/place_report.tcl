# ----------------------------------------------------------------------------
# place_report.tcl  Timing and congestion of the placed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc report_units { title } {
  # Failing endpoints, grouped by the units at the two ends of their worst paths.
  puts "==== $title"
  report_tns
  report_wns
  report_worst_slack -max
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
}

# Flow constraints
# Test controls are free here, so shift paths are timed at the functional
# period as well.
report_units "flow constraints, SS with OCV"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Functional mode
# The test controls are held low, and the scan hops, which only the 10 ns
# shift clock times, are left out. With scan_en held low the scan flops'
# SI checks would still be timed, since their conditions are not applied.
set_case_analysis 0 [get_ports { test_mode scan_en }]
set slices [get_cells * -filter "ref_name == $::env(TOP_SLICE_MASTER)"]
set_false_path -to [concat [get_pins */SI] [get_pins -of_objects $slices -filter "name =~ scan_in*"]]
report_units "functional mode, scan hops left out, SS with OCV"
foreach group { clk axi_clk tck } {
  puts "==== worst functional paths of $group"
  report_checks -path_delay max -path_group $group -group_path_count 3 \
    -unique_paths_to_endpoint -fields { fanout } -format full
}

# Congestion estimate
puts "==== congestion"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
