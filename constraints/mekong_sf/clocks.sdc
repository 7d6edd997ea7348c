# ----------------------------------------------------------------------------
# clocks.sdc  Clocks and timing margins of mekong_sf
# ----------------------------------------------------------------------------

# The mode file sets clk_period, axi_period and tck_period (ps) first.

# ============================================================================
# clk
# ============================================================================

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# axi_clk
# ============================================================================

# axi_clk comes from the same source as clk with its rising edges aligned,
# so both start at 0 and every path between them is timed as synchronous.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# ============================================================================
# tck
# ============================================================================

create_clock -name tck -period $tck_period -waveform [list 0 [expr {$tck_period / 2.0}]] [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05
