# ===========================================================================
# macro_place.tcl : input and factor banks of the slice
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc master_size {inst dbu} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set strip   $::env(SLICE_SOUTH_STRIP)
set channel $::env(SLICE_BANK_CHANNEL)

# ---------------------------------------------------------------------------
# Input banks
# ---------------------------------------------------------------------------

# Two columns of two in the south-west, flush with the west edge. Every
# bank is mirrored so that its pin edge faces east: column A onto the
# channel that holds its landing and read registers, column B onto the
# Gram array.

set input_banks [macros_of $block fakeregfile_128x64]
if {[llength $input_banks] != 4} {
    error "macro_place: [llength $input_banks] input banks, 4 expected"
}
lassign [master_size [lindex $input_banks 0] $dbu] bank_width bank_height

set index 0
foreach inst $input_banks {
    set column [expr {$index / 2}]
    set row    [expr {$index % 2}]
    set x [expr {$core_x0 + $column * ($bank_width + $channel)}]
    set y [expr {$core_y0 + $strip + $row * $bank_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    incr index
}

# ---------------------------------------------------------------------------
# Factor banks
# ---------------------------------------------------------------------------

# One column of two in the south-east, flush with the east edge, pins
# facing west onto the Cholesky write-back and the factor port.

set factor_banks [macros_of $block fakeram7_128x64]
if {[llength $factor_banks] != 2} {
    error "macro_place: [llength $factor_banks] factor banks, 2 expected"
}
lassign [master_size [lindex $factor_banks 0] $dbu] factor_width factor_height

set index 0
foreach inst $factor_banks {
    set x [expr {$core_x1 - $factor_width}]
    set y [expr {$core_y0 + $strip + $index * $factor_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    incr index
}

foreach inst [concat $input_banks $factor_banks] {
    $inst setPlacementStatus FIRM
}
