# ===========================================================================
# cfe_slice.toml : sign-off configuration of the slice
# ===========================================================================

include = "signoff/cfe_slice.limits.toml"
design  = "designs/cfe_slice.json"

[files]
synth = "build/cfe_slice/base/synth/netlist.v"
def   = "build/cfe_slice/base/final.def"
gds   = "build/cfe_slice/base/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfe_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1017.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_slice.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every slice port runs flop to flop to the top level, and the slice keeps
# 40% of the period: at least 60% stands outside.

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 12 chains after global placement"

# ---------------------------------------------------------------------------
# Slice port bench
# ---------------------------------------------------------------------------

# The top level never sends a slice a beat other than beat 0 while no
# subcarrier is in assembly, so the landing's rule for such beats is tested
# at the slice's own ports.
[[extra_bench]]
top       = "cfe_slice_tb"
files     = ["tb/cfe_tb_pkg.sv", "tb/cfe_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=landing"]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# The base closes at 0.95% of static drop, under the slice's 1.0% share, so
# that the frozen grid still holds the raised revision's 3% more power.
[[goal]]
figure = "ir_drop_pct"
max    = 0.95
