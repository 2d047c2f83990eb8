# ============================================================================
# fec_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/fec_slice.limits.toml"
design  = "designs/fec_slice.json"
patience = 3

[files]
synth = "build/fec_slice/1_synth.v"
def   = "build/fec_slice/final.def"
gds   = "build/fec_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fec_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of the block budgets, as derived in the specification
# (section on partition I/O budgets).
# The first entry that names a port sets its budget, so every named port
# comes ahead of "*". The ready inputs' minimum also counts the top's
# shortest ready path (45 ps at FF), which the top's own sign-off holds
# against the slice's timing view.
[[timing.port]]
name      = ["rx_out_ready"]
modes     = ["func"]
input_ns  = [0.030, 0.585]

[[timing.port]]
name      = ["tx_out_ready"]
modes     = ["func"]
input_ns  = [0.030, 0.515]

[[timing.port]]
name      = ["rx_out_ready", "tx_out_ready"]
modes     = ["shift"]
input_pct = [0.3, 50.0]

[[timing.port]]
name      = ["rx_out_data*", "tx_in_data*"]
modes     = ["func"]
input_ns  = [-0.015, 0.375]
output_ns = [-0.015, 0.375]

[[timing.port]]
name      = ["cmd_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [-0.015, 0.450]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.015, 0.300]
output_ns = [-0.015, 0.300]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem_models/fakeram_256x128.sv"]

# The slice is tested where it stands, in the top's bench, which also needs
# the top's record SRAM.
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/mem_models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
