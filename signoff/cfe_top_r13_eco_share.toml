# ===========================================================================
# cfe_top_r13_eco_share.toml : release 1.3's raised top against release 1.3's base
# ===========================================================================

include  = ["signoff/cfe_top.limits.toml", "signoff/cfe_top.sources.toml"]
name     = "cfe_top-r13-eco-share"
design   = "designs/cfe_top_r13_eco.json"
patience = 2

# axi_clk is clk divided by two in the SoC, rising with every other clk edge
related_clocks = [["clk", "axi_clk"]]

# The raised slices are release 1.2's, unchanged, as the top's ECO copies them
[vars]
slice_views = "build/eco/cfe_top_slice_views"

# Equivalence compares with the patched RTL's synthesized netlist. The
# metal-only change writes its own folder under build/r13.
[files]
synth = "build/r13/synth/netlist.v"
def   = "build/r13/cfe_top_eco/final.def"
gds   = "build/r13/cfe_top_eco/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/r13/cfe_top/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the raised revision is a timing ECO on release 1.3's base, whose logic, pins, outline and clock tree stand; its changed cells are counted against that base"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfe_top.func.sdc"]
vars = { CLK_PERIOD_PS = "986.43" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/r13/src/sram/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/r13/src/sram/fakeram7_256x32.sv"]

# The slice's own SRAMs, which a hardened block's macros need at both levels
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/r13/src/sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/r13/src/sram/fakeram7_128x64.sv"]

# The raised slice, judged by its own run of cfe_slice_eco.toml
[[macro]]
name   = "cfe_slice"
lef    = "$slice_views/cfe_slice.lef"
gds    = "$slice_views/cfe_slice.gds"
lib    = { slow = "$slice_views/cfe_slice_slow.lib", typical = "$slice_views/cfe_slice_typical.lib", fast = "$slice_views/cfe_slice_fast.lib" }
report = "build/signoff/cfe_slice-eco/report.json"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# Registers are 32 bits wide at byte addresses, and the register map
# ignores address bits 1 and 0.
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the AXI4-Lite register map ignores address bits 1 and 0"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan, and the top's own chains, which follow the slices', are stitched after global placement"

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# The grid is frozen with the base layers, so release 1.2's feed points stand.
[[rebuilt]]
committed = "signoff/cfe_top.sources.toml"
built     = "build/cfe_top/base/cfe_top.sources.toml"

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
