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

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# None over the slices and their channels, and none in the band between the
# output banks and the slices, whose routing is the strip's tightest. The
# band's logic spills down between the banks' upper halves, so the band is
# kept clear from the banks' mid-height up.
set slices {}
set banks  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cfe_slice"} { lappend slices [$inst getBBox] }
    if {$master eq "fakeregfile_64x64"} { lappend banks [$inst getBBox] }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc spare_extent {boxes} {
    set x0 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
    set y0 [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
    set x1 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
    set y1 [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
    return [list $x0 $y0 $x1 $y1]
}
lassign [spare_extent $slices] slice_x0 slice_y0 slice_x1 slice_y1
lassign [spare_extent $banks] bank_x0 bank_y0 bank_x1 bank_y1
set core [[ord::get_db_block] getCoreArea]
set keepout $::env(SPARE_KEEPOUT_UM)

set ::spare_pitch $::env(SPARE_PITCH_UM)
set ::spare_exclude [list \
    [list [expr {$slice_x0 / double($dbu) - $keepout}] [expr {$slice_y0 / double($dbu) - $keepout}] \
          [expr {$slice_x1 / double($dbu) + $keepout}] [expr {$slice_y1 / double($dbu) + $keepout}]] \
    [list [expr {$bank_x0 / double($dbu) - $keepout}] [expr {($bank_y0 + $bank_y1) / 2.0 / $dbu}] \
          [expr {[$core xMax] / double($dbu)}] [expr {$slice_y0 / double($dbu)}]]]
puts "post_global_place: spares kept out of $::spare_exclude"
source $::env(CFE_ROOT)/flow/common/spare_cells.tcl
