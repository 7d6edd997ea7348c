# ----------------------------------------------------------------------------
# flow.sdc  Implementation constraints of mekong_sf
# ----------------------------------------------------------------------------

set clk_period  937
set axi_period  1874
set tck_period  20000
set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]
source [file join $constraints drivers.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints async.sdc]

# ============================================================================
# Test controls
# ============================================================================

# test_mode and scan_en stay free here, unlike in the sign-off modes, so
# that placement and repair see the scan and bypass paths together with the
# functional ones, and shift paths get their hold buffers.
set test_controls [get_ports {test_mode scan_en}]
set outside       [at_mean_arrival clk]

set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# test_mode is a strap that changes only with the clocks stopped.
set_false_path -from [get_ports test_mode]

# scan_en changes only between shift and capture, with a whole 10 ns shift
# cycle to settle, so only its hold is repaired here.
set_false_path -setup -from [get_ports scan_en]

# The hop into the flop beside each scan_out (scan_last_*) is used only in
# shift, at 10 ns, so only its hold is repaired here.
set scan_last_si [get_pins -quiet scan_last_*/SI]
if {[llength $scan_last_si]} {
    set_false_path -setup -to $scan_last_si
}
