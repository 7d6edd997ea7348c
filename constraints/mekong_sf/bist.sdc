# ----------------------------------------------------------------------------
# bist.sdc  Memory BIST mode of mekong_sf
# ----------------------------------------------------------------------------

set clk_period  937
set axi_period  1874
set tck_period  20000
set constraints [file dirname [info script]]

source [file join $constraints clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

# BIST runs at speed from the TAP in functional configuration, so the test
# controls stay low while tck loads and reads the slices' segments.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints drivers.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints async.sdc]

# ============================================================================
# Scan chain ends
# ============================================================================

# The flow adds one scan flop beside each scan_out (scan_last_*), fed over
# up to 800 um from the lockup latch of the last slice chain. With scan_en
# held low here the flop's SI input selects nothing, since the scan flop's
# output follows D while SE is low, but its Liberty gives the SI check no
# condition on SE, so the hop would be timed at speed. The cut applies once
# the flow has added the flops.
set scan_last_si [get_pins -quiet scan_last_*/SI]
if {[llength $scan_last_si]} {
    set_false_path -to $scan_last_si
}
