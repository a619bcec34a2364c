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

# Two columns of two in the south-west, flush with the west edge, with
# both pin edges facing the channel between them. The channel holds the
# landing's write registers and the Gram array's operand slots, which
# every bank feeds.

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
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    incr index
}

# ---------------------------------------------------------------------------
# Factor banks
# ---------------------------------------------------------------------------

# One column of two in the south-east, flush with the east edge, pins
# facing west onto the Cholesky write-back and the factor port. The lower
# bank's M4 obstruction covers its whole top edge, 48 nm below the upper
# bank's first pin, so the two stand six M4 tracks apart.

set factor_banks [macros_of $block fakeram7_128x64]
if {[llength $factor_banks] != 2} {
    error "macro_place: [llength $factor_banks] factor banks, 2 expected"
}
lassign [master_size [lindex $factor_banks 0] $dbu] factor_width factor_height
set factor_gap [expr {6 * double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]

set index 0
foreach inst $factor_banks {
    set x [expr {$core_x1 - $factor_width}]
    set y [expr {$core_y0 + $strip + $index * ($factor_height + $factor_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    incr index
}

foreach inst [concat $input_banks $factor_banks] {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pin access
# ---------------------------------------------------------------------------

# The banks' M4 supply bars end 48 nm inside the pin edge. A via from M5
# dropped onto a pin has an M4 landing that reaches the bars, which the
# router left as shorts and spacing faults on every pin entered so. M5 is
# kept off a strip along each pin edge, so the pins are entered on M4
# from outside the bank.

set strip_half [expr {0.07 * $dbu}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [concat $input_banks $factor_banks] {
    lassign {} x0 x1 y0 y1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
        lappend y0 [$box yMin]
        lappend y1 [$box yMax]
    }
    odb::dbObstruction_create $block $m5 \
        [expr {int([tcl::mathfunc::min {*}$x0] - $strip_half)}] [tcl::mathfunc::min {*}$y0] \
        [expr {int([tcl::mathfunc::max {*}$x1] + $strip_half)}] [tcl::mathfunc::max {*}$y1]
}
