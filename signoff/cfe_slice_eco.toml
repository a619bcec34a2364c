# ===========================================================================
# cfe_slice_eco.toml : sign-off configuration of the raised slice
# ===========================================================================

include = "signoff/cfe_slice.limits.toml"
name    = "cfe_slice-eco"
design  = "designs/cfe_slice_eco.json"

# The ECO changes no logic, so equivalence still compares with the base's
# synthesized netlist.
[files]
synth = "build/cfe_slice/base/synth/netlist.v"
def   = "build/eco/cfe_slice/final.def"
gds   = "build/eco/cfe_slice/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/cfe_slice/base/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the raised revision is a timing ECO on the routed base, whose logic, pins, outline and clock tree stand"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfe_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "986.43" }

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
# Targets of the raised revision
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.98643

# At most 4% of the level's placed cells may change in the ECO.
[[goal]]
figure = "changed_cell_pct"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max    = 4.0
