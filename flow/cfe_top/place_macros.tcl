# ===========================================================================
# place_macros.tcl : slices, output banks and noise RAM
# ===========================================================================

source $::env(CFE_TOP_SLOTS)

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_in_slots {master_name slots orientation} {
    set names [instances_of $master_name]
    if {[llength $names] != [llength $slots]} {
        error "place_macros: [llength $names] instances of $master_name for [llength $slots] slots"
    }
    foreach name $names slot $slots {
        lassign $slot x y slot_orientation
        if {$slot_orientation eq ""} { set slot_orientation $orientation }
        place_macro -macro_name $name -location [list $x $y] -orientation $slot_orientation -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
        puts "place_macros: $name ($master_name) at $x $y $slot_orientation"
    }
}

# ---------------------------------------------------------------------------
# Slice row, u_slice0 to u_slice3 west to east
# ---------------------------------------------------------------------------

place_in_slots cfe_slice $cfe_slice_slots R0

# ---------------------------------------------------------------------------
# Output banks, bank w holding record word w, west to east
# ---------------------------------------------------------------------------

place_in_slots fakeregfile_64x64 $cfe_bank_slots R0

# ---------------------------------------------------------------------------
# Noise RAM in the west column
# ---------------------------------------------------------------------------

place_in_slots fakeram7_256x32 [list $cfe_noise_slot] MY
