# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one mekong-sf level
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl TOP SDC OUT [-blackbox MODULE].. [-reset PORT].. FILES..
set top    [lindex $argv 0]
set sdc    [lindex $argv 1]
set out    [lindex $argv 2]
set boxes  {}
set resets {}
set files  {}
set words  [lrange $argv 3 end]
while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
        -blackbox { set words [lassign $words name]; lappend boxes  $name }
        -reset    { set words [lassign $words name]; lappend resets $name }
        default   { lappend files $word }
    }
}
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

# RVT first, for the time and capacitance units. SYNTH_VT adds LVT and,
# where timing needs it, SLVT. The tag macro comes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts     [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT"}]

foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Cells the flow must not meet: the platform's weak and odd sizes, flops
# that have no scan twin (DFFHQx4, DFFLQx4), the scan flops and latches
# that the flow inserts itself, and clock gates other than the wrapper's.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 4

# ============================================================================
# Sources
# ============================================================================

set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
# The tracker's 20 entries leave reads past the end of its tables, which the
# RTL leaves undefined. Yosys's values for them keep the netlist provable
# against the RTL.
read_rtl -undefined yosys63 {*}$options $files

# ============================================================================
# Registers
# ============================================================================

# Every register of the RTL keeps its name, its polarity and its own flop,
# so that the reset leaves, the equivalence check and sign-off's register
# match all see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff $sdc

# The estimate counts 10% of late derate, 5% above sign-off's, to leave
# room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.10}

# ============================================================================
# Build
# ============================================================================

set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
# Rewrites that eqcheck cannot prove without more hints are left out.
synthesize -effort $effort -provable -stages $out/stages
report_results
report_self_check

# ============================================================================
# Results
# ============================================================================

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
report_design_area      > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max > $out/slack.txt
report_estimate         > $out/estimate.txt
