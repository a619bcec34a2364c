# ===========================================================================
# pins.tcl : slice ports on the south and north edges
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_y0  [expr {double([$die yMin]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Pins stand on M5 tracks, vertical wires leaving a horizontal edge.
set pin_layer M5

proc on_track {x} {
    set offset 0.012
    set pitch  0.048
    expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

proc port_names {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "pins: no port matches $pattern" }
    return [lsort -dictionary $found]
}

proc place_row {names layer x0 x1 y} {
    set count [llength $names]
    set step  [expr {($x1 - $x0) / $count}]
    set index 0
    foreach name $names {
        set x [on_track [expr {$x0 + ($index + 0.5) * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------

# Column beats in the order of the estimator link (antenna-major, I and Q
# bits interleaved), then tag, noise and control, the clock and reset, and
# the factor port just west of the factor banks.

set south {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend south "col_data\[[expr {32 * $antenna + $bit}]\]"
        lappend south "col_data\[[expr {32 * $antenna + 16 + $bit}]\]"
    }
}
lappend south {*}[port_names $block {col_tag\[*}] {*}[port_names $block {col_noise\[*}]
lappend south col_first col_valid rst_n clk col_credit fac_ready fac_valid
lappend south {*}[port_names $block {fac_data\[*}]

set factor_width [expr {double([[[ord::get_db] findMaster fakeram7_128x64] getWidth]) / $dbu}]
place_row $south $pin_layer [expr {$core_x0 + 0.5}] [expr {$core_x1 - $factor_width - 0.5}] $die_y0

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------

# Each chain enters and leaves above the stripe of flops that it holds,
# and scan_en sits in the middle.

set chains [llength [port_names $block {scan_in\[*}]]
set stripe [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$core_x0 + $chain * $stripe}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -force_to_die_boundary \
        -location [list [on_track [expr {$x + 0.25 * $stripe}]] $die_y1]
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -force_to_die_boundary \
        -location [list [on_track [expr {$x + 0.75 * $stripe}]] $die_y1]
}
place_pin -pin_name scan_en -layer $pin_layer -force_to_die_boundary \
    -location [list [on_track [expr {0.5 * ($core_x0 + $core_x1)}]] $die_y1]

# Every port must have its place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: port [$bterm getName] has no place" }
}
