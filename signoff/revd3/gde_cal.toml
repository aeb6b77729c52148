# Calibration engine partition, revision D3 at 870 ps, laid out again from the RTL
name     = "gde_cal-revd3"
include  = ["signoff/gde_cal.limits.toml", "signoff/gde_cal_landings.toml"]
design   = "designs/gde_cal.json"
patience = 2

[vars]
build = "build"

[files]
synth = "$build/revd3/gde_cal/synth/gde_cal.v"
def   = "$build/revd3/gde_cal/gde_cal_final.def"
gds   = "$build/revd3/gde_cal/results/asap7/gde_cal/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/revc/gde_cal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revc/gde_cal_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

# in the rest of the design, which the top's bench runs around it
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# ============================================================================
# Port budgets, split from the top's (specification, section 11)
# ============================================================================

# loopback, settings, tables, reset and test in
[[timing.port]]
name      = ["lb_*", "cfg_*", "tbl_*", "dfe_rst_n", "test_mode", "scan_en", "scan_in*"]
input_pct = [0.0, 50.0]

# estimates, status and scan out
[[timing.port]]
name       = ["est_*", "sts_*", "scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's reset pin is already synchronous and bypassed by test_mode at the top, so the partition has no test logic of its own to select; the pin stays so that every partition carries the same test ports"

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
min    = 0.270
max    = 0.330

[[goal]]
figure = "clock_skew_ns"
max    = 0.100

# routed utilization, as the floorplan check allows it
[[goal]]
figure = "utilisation_pct"
max    = 56.0

