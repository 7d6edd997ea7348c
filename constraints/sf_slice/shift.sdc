# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode of sf_slice
# ----------------------------------------------------------------------------

set clk_period  10000
set tck_period  20000
set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# The tester shifts the chains at 100 MHz with test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints drivers.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints async.sdc]
