# ===========================================================================
# pre_cts.tcl : clock wire values, SRAM clocks off the tree
# ===========================================================================

# The tree is routed on M4 and up, and M5 has well under half of the
# resistance that the platform takes for clock wires.
set_wire_rc -clock -layer M5

# The slices' clock pins lose the ideal latency that placement gave them
# (post_floorplan.tcl), since the tree now balances them by their views.
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == cfe_slice"] -filter "name == clk"]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder puts SRAMs and slices on one macro tree, which clocks
# the SRAMs far ahead of the registers that they talk to and costs hold
# buffers on every path out of them. Their clock pins leave the clock net
# here and join the register tree once it stands (post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::cfe_sram_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match fake* [[$inst getMaster] getName]]} continue
    lappend ::cfe_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
if {![llength $::cfe_sram_clocks]} { error "pre_cts: no SRAM clock pin on [$clock_net getName]" }
puts "pre_cts: [llength $::cfe_sram_clocks] SRAM clock pins taken off [$clock_net getName]"
