# ----------------------------------------------------------------------------
# clocks.sdc  Clocks and timing margins of sf_slice
# ----------------------------------------------------------------------------

# The mode file sets clk_period and tck_period (ps) first.

# ============================================================================
# clk
# ============================================================================

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# The tag macro has a typical view only, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
