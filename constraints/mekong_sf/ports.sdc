# ----------------------------------------------------------------------------
# ports.sdc  Boundary loads and port budgets of mekong_sf
# ----------------------------------------------------------------------------

# ============================================================================
# Loads
# ============================================================================

set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl

# ============================================================================
# clk: requests
# ============================================================================

set request_in  [get_ports {req0_valid req0_data* req1_valid req1_data*}]
set request_out [get_ports {req0_ready req1_ready}]
set outside     [at_mean_arrival clk]

set_input_delay  {*}$outside -max 375 $request_in
set_input_delay  {*}$outside -min 0   $request_in
set_output_delay {*}$outside -max 375 $request_out
set_output_delay {*}$outside -min 0   $request_out

# ============================================================================
# clk: decisions
# ============================================================================

set decision_in  [get_ports {dec0_ready dec1_ready}]
set decision_out [get_ports {dec0_valid dec0_data* dec1_valid dec1_data*}]

set_input_delay  {*}$outside -max 470 $decision_in
set_input_delay  {*}$outside -min 0   $decision_in
set_output_delay {*}$outside -max 470 $decision_out
set_output_delay {*}$outside -min 0   $decision_out

# ============================================================================
# clk: completions
# ============================================================================

set completion_in  [get_ports {cmp_valid cmp_data*}]
set completion_out [get_ports cmp_credit]

set_input_delay  {*}$outside -max 420 $completion_in
set_input_delay  {*}$outside -min 0   $completion_in
set_output_delay {*}$outside -max 420 $completion_out
set_output_delay {*}$outside -min 0   $completion_out

# ============================================================================
# clk: lanes
# ============================================================================

set lane_in  [get_ports {lane_w_in* lane_e_in*}]
set lane_out [get_ports {lane_w_out* lane_e_out*}]

set_input_delay  {*}$outside -max 420 $lane_in
set_input_delay  {*}$outside -min 0   $lane_in
set_output_delay {*}$outside -max 420 $lane_out
set_output_delay {*}$outside -min 0   $lane_out

# ============================================================================
# clk: scan
# ============================================================================

# Half the clk period gives the 5 ns shift budget at 10 ns. The other modes
# keep the same share so that the chain ends stay timed there too.
set scan_budget [expr {$clk_period / 2.0}]
set scan_in     [get_ports scan_in*]
set scan_out    [get_ports scan_out*]

set_input_delay  {*}$outside -max $scan_budget $scan_in
set_input_delay  {*}$outside -min 0            $scan_in
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0            $scan_out

# ============================================================================
# axi_clk: AXI4-Lite
# ============================================================================

set axi_in [get_ports {axil_awvalid axil_awaddr* axil_awprot* axil_wvalid axil_wdata* axil_wstrb*
                       axil_bready axil_arvalid axil_araddr* axil_arprot* axil_rready}]
set axi_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
                        axil_rvalid axil_rdata* axil_rresp*}]
set outside [at_mean_arrival axi_clk]

set_input_delay  {*}$outside -max 750 $axi_in
set_input_delay  {*}$outside -min 0   $axi_in
set_output_delay {*}$outside -max 750 $axi_out
set_output_delay {*}$outside -min 0   $axi_out

# ============================================================================
# tck: TAP
# ============================================================================

# tap_tdo and tap_tdo_en change on the falling edge, which leaves them 2 ns
# inside the block before the 8 ns budget of the next rising edge.
set tap_in  [get_ports {tap_tms tap_tdi}]
set tap_out [get_ports {tap_tdo tap_tdo_en}]
set outside [at_mean_arrival tck]

set_input_delay  {*}$outside -max 8000 $tap_in
set_input_delay  {*}$outside -min 0    $tap_in
set_output_delay {*}$outside -max 8000 $tap_out
set_output_delay {*}$outside -min 0    $tap_out
