# ----------------------------------------------------------------------------
# func.sdc  Functional mode of sf_slice
# ----------------------------------------------------------------------------

set clk_period  937
set tck_period  20000
set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# Functional operation holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints drivers.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints async.sdc]
