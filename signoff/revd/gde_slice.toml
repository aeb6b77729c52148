# Panel slice partition, revision D at 870 ps, with its spare field
name     = "gde_slice-revd"
include  = ["signoff/gde_slice.limits.toml", "signoff/gde_slice_landings.toml"]
design   = "designs/gde_slice.json"
patience = 2

[vars]
build = "build"

[files]
synth = "$build/gde_slice/synth/gde_slice.v"
def   = "$build/revd/gde_slice/gde_slice_final.def"
gds   = "$build/revd/gde_slice/results/asap7/gde_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/revc/gde_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revc/gde_slice_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# in the rest of the design, which the top's bench runs around it
[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# ============================================================================
# Port budgets, split from the top's (specification, section 11)
# ============================================================================

# fronthaul in
[[timing.port]]
name      = ["fh_*"]
input_pct = [6.0, 83.0]

# iFFT samples in
[[timing.port]]
name      = ["ifft_in_*"]
input_pct = [3.0, 75.0]

# rotated subcarriers and delayed samples out
[[timing.port]]
name       = ["ifft_out_*", "cfr_*"]
output_pct = [0.0, 67.0]

# coefficients, tables, control, reset and test in
[[timing.port]]
name      = ["coef_*", "tbl_*", "ctl_*", "dfe_rst_n", "test_mode", "scan_en", "scan_in*"]
input_pct = [0.0, 50.0]

# status and scan out
[[timing.port]]
name       = ["sts_*", "scan_out*"]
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

# ============================================================================
# Spare field on revision C
# ============================================================================

# The spares go into free sites of revision C's rows, so every cell of C
# keeps its master and place; only fill is laid again around them.
[frozen]
start  = "$build/revc/gde_slice/gde_slice_final.def"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare flip-flops are new sinks of ungated dfe_clk leaf nets and new links of the scan chains, and the spare gates are new cells in free sites"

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
max    = 55.0

# no cell of revision C resized or moved
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
