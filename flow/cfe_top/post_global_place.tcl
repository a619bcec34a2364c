# ===========================================================================
# post_global_place.tcl : the top's own chains, stitched by location
# ===========================================================================

# The chains beyond the slices' own are the top's: the last holds the
# axi_clk flops, the others the clk flops. Chains that pass through to the
# slices are left as the RTL connects them.
set slice_chains 0
foreach mterm [[[ord::get_db] findMaster cfe_slice] getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} { incr slice_chains }
}
set chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chains }
}

set chain_clocks {}
for {set chain [expr {4 * $slice_chains}]} {$chain < $chains - 1} {incr chain} {
    lappend chain_clocks $chain:clk
}
lappend chain_clocks [expr {$chains - 1}]:axi_clk
set ::env(SCAN_CHAIN_CLOCKS) $chain_clocks
puts "post_global_place: chains $chain_clocks"

source $::env(CFE_ROOT)/flow/common/scan_stitch.tcl
