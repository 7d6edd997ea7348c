# ----------------------------------------------------------------------------
# capture.sdc  At-speed capture mode of sf_slice
# ----------------------------------------------------------------------------

set clk_period  937
set tck_period  20000
set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# Capture pulses run at speed with test_mode high and scan_en low, so the
# scan flops take functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints drivers.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints async.sdc]
