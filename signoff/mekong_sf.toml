# ----------------------------------------------------------------------------
# mekong_sf.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/mekong_sf.limits.toml", "signoff/mekong_sf_sources.toml"]
design  = "designs/mekong_sf.json"

# A whole run traces every port bit alone through each mode's constraints,
# which takes the timing audits past the default time-out at this size.
patience = 4

# axi_clk is clk divided by two outside the block, rising with it, and both
# run from the south port through matched trunks.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/mekong_sf/synth.v"
def   = "build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.def"
gds   = "build/flow/mekong_sf/results/asap7/mekong_sf/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mekong_sf/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mekong_sf/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mekong_sf/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mekong_sf/bist.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "sf_slice"
lef  = "build/views/sf_slice/sf_slice.lef"
gds  = "build/flow/sf_slice/results/asap7/sf_slice/base/6_final.gds"
lib  = { slow = "build/views/sf_slice/sf_slice_slow.lib", typical = "build/views/sf_slice/sf_slice_typical.lib", fast = "build/views/sf_slice/sf_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# Outside shift mode the scan pins keep the same half period as in it.
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func", "capture", "bist"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ============================================================================
# Scan
# ============================================================================

# The slices' scan inputs are driven by the top's chains after layout and
# are read only while scan_en is high, so the functional compare holds them.
[[inserted]]
hold   = { scan_en = 0, "sf_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains through the slices by placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets still around shift and capture"

# The synchronizer outputs fall with rst_n and axi_rst_n and reach these
# flops through the AND gates of the port handshakes and the logic that
# counts their transfers, without waiting for an edge.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_cmp_ingress.credit_q", "u_csr.ar_held_q", "u_csr.arready_q", "u_csr.aw_held_q",
          "u_csr.awready_q", "u_csr.w_held_q", "u_csr.wready_q", "u_dec0_arb.grant_left",
          "u_dec0_arb.grant_slot", "u_dec0_arb.out_data_q", "u_dec0_arb.out_valid_q",
          "u_dec0_arb.skid_valid_q", "u_dec1_arb.grant_left", "u_dec1_arb.grant_slot",
          "u_dec1_arb.out_data_q", "u_dec1_arb.out_valid_q", "u_dec1_arb.skid_valid_q",
          "u_req0_ingress.head_valid_q", "u_req0_ingress.ready_q", "u_req0_ingress.skid_valid_q",
          "u_req1_ingress.head_valid_q", "u_req1_ingress.ready_q", "u_req1_ingress.skid_valid_q"]
modes  = ["func", "bist"]
reason = "the port handshakes and the transfer counts behind them close together as the reset asserts; only a flop whose edge meets the assertion in its setup and hold window can sample it late or go metastable, and it resolves within the cycle, before the leaf resets clear the clk side at the next edge"

[[crossing]]
scheme = "other"
from   = ["axi_rst_n"]
to     = ["u_csr.ar_held_q", "u_csr.arready_q", "u_csr.aw_held_q", "u_csr.awready_q",
          "u_csr.berror_q", "u_csr.bvalid_q", "u_csr.cnt_clear_axi_q", "u_csr.cnt_en_axi_q",
          "u_csr.err_clear_axi_q", "u_csr.proto_clear_axi_q", "u_csr.rerror_q", "u_csr.rvalid_q",
          "u_csr.w_held_q", "u_csr.wready_q"]
modes  = ["func", "bist"]
reason = "the AXI4-Lite readies and the transfer counts behind them close together as the reset asserts, and the synthesized test-mode multiplexer of u_reset.u_rst_sync_axi keeps a redundant term of the raw reset in the synchronous reset of the other axi_clk flops; only a flop whose edge meets the assertion in its setup and hold window can sample it late or go metastable, and the synchronous reset clears it at the next axi_clk edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop synchronizers u_reset.u_rst_sync_clk, and u_reset.u_rst_sync_csr on axi_clk for the AXI4-Lite handshakes"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop synchronizer u_reset.u_rst_sync_axi"

[[crossing]]
scheme = "synchroniser"
from   = ["lc_test_disable"]
reason = "lifecycle strap entering tck through the two-flop synchronizer u_tap.u_lock_sync"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the test reset asserts and releases with tck stopped, as IEEE 1149.1 allows"

# ============================================================================
# Scan lockup latches
# ============================================================================

# Each chain ends in a lockup latch before its scan output, and the top's
# chains have one wherever they change clock, so that the next stage on
# another clock tree samples stable data.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at the ends of chains and at clock changes"

# ============================================================================
# Unused port bits
# ============================================================================

# The CSRs are 2 bits wide at most and ignore the protection fields and the
# upper byte strobes. The completion word's status field is ignored.
[[allow]]
what   = "unread_input"
names  = ["axil_arprot", "axil_awprot", "axil_wstrb[1]", "axil_wstrb[2]",
          "axil_wstrb[3]", "axil_wdata[2]", "axil_wdata[3]",
          "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]",
          "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]",
          "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]",
          "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]",
          "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]",
          "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]",
          "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]",
          "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
          "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]",
          "axil_wdata[31]", "cmp_data[0]", "cmp_data[1]", "cmp_data[2]",
          "cmp_data[3]", "cmp_data[4]", "cmp_data[5]"]
reason = "AXI4-Lite fields and completion status bits that the interface definition marks as ignored"

# Every CSR access answers OKAY or SLVERR, never EXOKAY or DECERR.
[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the low bit of BRESP and RRESP is 0 for OKAY and SLVERR alike"
