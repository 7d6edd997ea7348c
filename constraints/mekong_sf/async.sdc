# ----------------------------------------------------------------------------
# async.sdc  Asynchronous inputs of mekong_sf
# ----------------------------------------------------------------------------

# ============================================================================
# clk and axi_clk resets
# ============================================================================

# rst_n asserts without a clock and releases through u_reset.u_rst_sync_clk
# and, for the AXI4-Lite handshakes, u_reset.u_rst_sync_csr on axi_clk, or in
# test mode reaches the reset tree directly. Through the synchronizers' clears
# it also reaches the gated port handshakes. No outside edge is known, so all
# of it is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is the same for the AXI4-Lite side, bounded to one axi_clk period.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# ============================================================================
# tck resets and straps
# ============================================================================

# trst_n asserts and releases with tck stopped. The TAP has flops on both
# edges, so the bound is half a tck period, with no hold check.
set_max_delay [expr {$tck_period / 2.0}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# lc_test_disable is a lifecycle strap that enters through the two-flop
# synchronizer u_tap.u_lock_sync, bounded like trst_n.
set_max_delay [expr {$tck_period / 2.0}] -ignore_clock_latency -from [get_ports lc_test_disable]
set_false_path -hold -from [get_ports lc_test_disable]
