# ----------------------------------------------------------------------------
# sf_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

# A whole run traces every port bit alone through each mode's constraints,
# which takes the timing audits past the default time-out at this size.
patience = 4

[files]
synth = "build/synth/sf_slice/synth.v"
def   = "build/flow/sf_slice/results/asap7/sf_slice/base/6_final.def"
gds   = "build/flow/sf_slice/results/asap7/sf_slice/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sf_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sf_slice/bist.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# The top's share of each boundary path, derived in constraints/sf_slice/ports.sdc.

[[timing.port]]
name      = ["rst_n", "slice_id", "req_*", "dec*", "bc_*", "cmp_*", "lane_*", "ready", "bist_active", "evt", "err_*"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["ijtag_*"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0, 25]
output_pct = [0, 25]

# Boundary drivers and loads, as at the top
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains by placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ijtag.start_tck"]
reason = "START leaves the segment on tck and enters clk through u_mbist.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done"]
reason = "DONE leaves the BIST engine on clk and enters tck through u_ijtag.u_done_sync"

[[crossing]]
scheme = "static"
from   = ["u_mbist.pass", "u_mbist.fail_addr"]
reason = "PASS and FAIL change only during a run, which starts at least one DR scan after DONE has fallen, and a clk reset keeps them; the segment captures them only while its synchronized DONE is 1"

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
