# ----------------------------------------------------------------------------
# ports.sdc  Boundary loads and port budgets of sf_slice
# ----------------------------------------------------------------------------

# A slice port meets a spine flop of the top over up to 700 um of wire, in
# rows 2 and 3. The top's part of such a path at SS is:
#
#   spine flop clock to output (DFFHQNx1)            95 ps
#   700 um on M5 and M6, a BUFx12f every 100 um     385 ps
#   input side with 5% derate                       505 ps   budget 550 ps
#
#   700 um on M5 and M6, a BUFx12f every 100 um     385 ps
#   spine flop setup                                 30 ps
#   one gate of top logic ahead of the flop          50 ps
#   output side with 5% derate                      490 ps   budget 500 ps
#
# The slice keeps the rest of the 937 ps period less 28 ps of uncertainty:
# 359 ps from an input pin to its port register and 409 ps from a port
# register to an output pin, each over about 60 um. The lanes pass between
# abutting slices and take the same split.
#
# tck ports get 4 ns each way against about 0.6 ns of wire from the TAP.
# Paths that start or end on a falling tck edge at the top have half a
# period, which the top's own timing holds them to.
#
# A scan output leaves a lockup latch on the falling edge, so each side of a
# slice scan pin gets a quarter of the clk period, 2.5 ns in shift mode.

# ============================================================================
# Loads
# ============================================================================

set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl

# ============================================================================
# clk: distributor, arbiters and broadcast engine
# ============================================================================

set spine_in  [get_ports {req_valid req_port req_data* dec0_credit dec1_credit bc_credit cmp_valid cmp_entry*}]
set spine_out [get_ports {req_credit dec0_valid dec0_data* dec1_valid dec1_data* bc_valid bc_data*}]
set outside   [at_mean_arrival clk]

set_input_delay  {*}$outside -max 550 $spine_in
set_input_delay  {*}$outside -min 0   $spine_in
set_output_delay {*}$outside -max 500 $spine_out
set_output_delay {*}$outside -min 0   $spine_out

# ============================================================================
# clk: reset, strap and status
# ============================================================================

set control_in  [get_ports {rst_n slice_id*}]
set control_out [get_ports {ready bist_active evt* err_set* err_way*}]

set_input_delay  {*}$outside -max 550 $control_in
set_input_delay  {*}$outside -min 0   $control_in
set_output_delay {*}$outside -max 500 $control_out
set_output_delay {*}$outside -min 0   $control_out

# ============================================================================
# clk: lanes
# ============================================================================

set lane_in  [get_ports lane_in*]
set lane_out [get_ports lane_out*]

set_input_delay  {*}$outside -max 550 $lane_in
set_input_delay  {*}$outside -min 0   $lane_in
set_output_delay {*}$outside -max 500 $lane_out
set_output_delay {*}$outside -min 0   $lane_out

# ============================================================================
# clk: scan
# ============================================================================

set scan_budget [expr {$clk_period / 4.0}]
set scan_in     [get_ports scan_in*]
set scan_out    [get_ports scan_out*]

set_input_delay  {*}$outside -max $scan_budget $scan_in
set_input_delay  {*}$outside -min 0            $scan_in
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0            $scan_out

# ============================================================================
# tck: IEEE 1687 segment
# ============================================================================

set segment_in  [get_ports {ijtag_sel ijtag_reset ijtag_capture ijtag_shift ijtag_update ijtag_lock ijtag_si}]
set segment_out [get_ports ijtag_so]
set outside     [at_mean_arrival tck]

set_input_delay  {*}$outside -max 4000 $segment_in
set_input_delay  {*}$outside -min 0    $segment_in
set_output_delay {*}$outside -max 4000 $segment_out
set_output_delay {*}$outside -min 0    $segment_out
