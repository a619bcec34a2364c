# ===========================================================================
# pre_cts.tcl : clock wire values, macro clocks off the tree
# ===========================================================================

# The tree is routed on M4 and up, and M5 has well under half of the
# resistance that the platform takes for clock wires.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, balanced
# apart from the registers that feed them. Their clock pins leave the
# clock nets here and join the register tree once it is built
# (post_cts.tcl).

set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend clock_nets [[$bterm getNet] getName]
        }
    }
}

set ::detached_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
        lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::detached_macro_clocks] macro clock pins taken off [lsort -unique $clock_nets]"
