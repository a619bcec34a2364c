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

# The SRAMs' pins are 24 nm M4 stubs on one vertical edge, which the
# router can enter only from an M4 track through their centre. With
# on_tracks set, a macro moves up to the nearest place where its first
# signal pin lies on an M4 track.
proc track_lift {master_name y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set centre [expr {round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2}]
        set lift [expr {(([lindex $tracks 0] - $centre) % $pitch + $pitch) % $pitch}]
        return [expr {$y + double($lift) / $dbu}]
    }
    error "place_macros: $master_name has no signal pin"
}

proc place_in_slots {master_name slots orientation {on_tracks 0}} {
    set names [instances_of $master_name]
    if {[llength $names] != [llength $slots]} {
        error "place_macros: [llength $names] instances of $master_name for [llength $slots] slots"
    }
    foreach name $names slot $slots {
        lassign $slot x y slot_orientation
        if {$slot_orientation eq ""} { set slot_orientation $orientation }
        if {$on_tracks} { set y [track_lift $master_name $y] }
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

place_in_slots fakeregfile_64x64 $cfe_bank_slots R0 1

# ---------------------------------------------------------------------------
# Noise RAM in the west column
# ---------------------------------------------------------------------------

place_in_slots fakeram7_256x32 [list $cfe_noise_slot] MY 1

# ---------------------------------------------------------------------------
# SRAM pin access
# ---------------------------------------------------------------------------

# Every signal pin of an SRAM must lie on an M4 track.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set m4     [[ord::get_db_tech] findLayer M4]
set m5     [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m4] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch  [expr {[lindex $tracks 1] - $track_origin}]

# The SRAMs' M4 supply bars end 48 to 96 nm inside the pin edge, and a
# via dropped onto a pin from M5 has an M4 landing that reaches them. M5
# is kept off a strip along each pin edge, so that the pins are entered
# on M4 from outside the macro.
set strip_half [expr {round(0.07 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch} { incr off_track }
    }
    if {$off_track} { error "place_macros: $off_track pins of [$inst getName] off the M4 tracks" }
    odb::dbObstruction_create $block $m5 \
        [expr {[tcl::mathfunc::min {*}$xs] - $strip_half}] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + $strip_half}] [tcl::mathfunc::max {*}$ys]
    puts "place_macros: [$inst getName] pins on M4 tracks, M5 kept off its pin edge"
}
