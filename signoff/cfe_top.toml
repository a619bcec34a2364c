# ===========================================================================
# cfe_top.toml : sign-off configuration of the top level
# ===========================================================================

include = ["signoff/cfe_top.limits.toml", "signoff/cfe_top.sources.toml"]
design = "designs/cfe_top.json"
patience = 2

# axi_clk is clk divided by two in the SoC, rising with every other clk edge
related_clocks = [["clk", "axi_clk"]]

# The slice views that the top's flow takes (TOP_SLICE_VIEWS): the routed
# slice's, as the top's build folder holds them
[vars]
slice_views = "build/cfe_top/slice_routed"

[files]
synth = "build/cfe_top/base/synth/netlist.v"
def   = "build/cfe_top/base/final.def"
gds   = "build/cfe_top/base/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfe_top.func.sdc"]
vars = { CLK_PERIOD_PS = "1017.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

# The slice's own SRAMs, which a hardened block's macros need at both levels
[[macro]]
name  = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# Each corner's view comes from a session with that corner alone.
[[macro]]
name = "cfe_slice"
lef  = "$slice_views/cfe_slice.lef"
gds  = "$slice_views/cfe_slice.gds"
lib  = { slow = "$slice_views/cfe_slice_slow.lib", typical = "$slice_views/cfe_slice_typical.lib", fast = "$slice_views/cfe_slice_fast.lib" }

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

[[rebuilt]]
committed = "signoff/cfe_top.sources.toml"
built     = "build/cfe_top/base/cfe_top.sources.toml"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# The base closes at 1.90% of static drop, under the top's 2.0% share, so
# that the frozen grid still holds the raised revision's 3% more power.
[[goal]]
figure = "ir_drop_pct"
max    = 1.90
