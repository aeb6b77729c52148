# Top level, revision D3 at 870 ps: revision D's slices, its own engine and top
name     = "gde_top-revd3"
include  = ["signoff/gde_top.limits.toml", "signoff/gde_top_bumps.toml"]
design   = "designs/gde_top.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/revd3/gde_top/synth/gde_top.v"
def   = "$build/revd3/gde_top/gde_top_final.def"
gds   = "$build/revd3/gde_top/results/asap7/gde_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/revc/gde_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revc/gde_top_shift.sdc"]

# The partitions are hardened blocks, by the views and runs of their own
# revision D.
[[macro]]
name   = "gde_slice"
lef    = "$build/revd/gde_slice/gde_slice.lef"
gds    = "$build/revd/gde_slice/results/asap7/gde_slice/base/6_final.gds"
lib    = { slow = "$build/revd/gde_slice/gde_slice_slow.lib", typical = "$build/revd/gde_slice/gde_slice_typical.lib", fast = "$build/revd/gde_slice/gde_slice_fast.lib" }
report = "$build/signoff/revd/gde_slice/report.json"

[[macro]]
name   = "gde_cal"
lef    = "$build/revd3/gde_cal/gde_cal.lef"
gds    = "$build/revd3/gde_cal/results/asap7/gde_cal/base/6_final.gds"
lib    = { slow = "$build/revd3/gde_cal/gde_cal_slow.lib", typical = "$build/revd3/gde_cal/gde_cal_typical.lib", fast = "$build/revd3/gde_cal/gde_cal_fast.lib" }
report = "$build/signoff/revd3/gde_cal/report.json"

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# ============================================================================
# Port budgets beside the locked ones
# ============================================================================

# scan chains, every mode; chain 23 on apb_clk, the others on dfe_clk
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 50.0]

# the functional budgets, held in shift mode too
[[timing.port]]
name      = ["fh_*"]
modes     = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["ifft_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["cfr_*"]
modes      = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["lb_*"]
modes     = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name       = ["apb_p*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["dfe_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a reset synchronizer of its own in every domain that it reaches: dfe_rst_n into three stages and one register on dfe_clk and two stages and two registers on apb_clk, apb_rst_n into two stages and two registers on apb_clk; only the stages see the pins, and the logic takes the registers"

[[crossing]]
scheme = "other"
from   = ["dfe_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly while scan shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request*", "u_apb_bridge.ack"]
reason = "request and acknowledge of the four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_*", "u_apb_bridge.ack_rdata*", "u_apb_bridge.ack_error"]
reason = "held stable while the request is high and read only once the synchronized request or acknowledge is seen"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the byte address bits are ignored; the bridge starts a transfer from its setup phase and tracks the phases itself, and APB3 always follows a setup phase with an access phase, so apb_penable adds nothing"

# ============================================================================
# Power
# ============================================================================

# The workload runs at the revision's period. The testbench keeps the first
# period_ns that it is given, and the command appends the locked 930 ps.
[power]
workload = "test=workload +period_ns=0.870"

# period
[[goal]]
figure = "period_dfe_clk_ns"
max    = 0.870

# insertion delay and skew at SS
[[goal]]
figure = "clock_latency_ns"
min    = 0.495
max    = 0.595

[[goal]]
figure = "clock_skew_ns"
max    = 0.100

