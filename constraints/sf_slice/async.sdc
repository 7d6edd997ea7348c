# ----------------------------------------------------------------------------
# async.sdc  Asynchronous inputs and clock crossings of sf_slice
# ----------------------------------------------------------------------------

# ============================================================================
# tck reset
# ============================================================================

# trst_n asserts and releases with tck stopped. The segment has flops on
# both edges, so the bound is half a tck period, with no hold check.
set_max_delay [expr {$tck_period / 2.0}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# clk and tck crossings
# ============================================================================

# clk and tck are unrelated. START enters clk and DONE enters tck through
# two-flop synchronizers, and PASS and FAIL are captured in tck only while
# DONE is set, when they hold still. Every path between the two clocks is
# one of these, bounded to one clk period so that each crossing settles
# within the synchronizer's first cycle, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
