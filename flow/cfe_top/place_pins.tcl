# ===========================================================================
# place_pins.tcl : port order on the south and north edges
# ===========================================================================

source $::env(CFE_TOP_SLOTS)

# The flow sources this file inside a procedure, so the settings that the
# procedures below share live in a namespace.
namespace eval pin_row {
    variable layer        M5
    variable track_offset 0.012
    variable track_pitch  0.048
    variable size         {0.024 0.2}
    variable least_step   0.096
    variable placed       {}
}
set pin_row::die_height [lindex $cfe_die 3]

proc bus_width {name} {
    set prefix "$name\["
    set width 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[string first $prefix $port] != 0} continue
        set bit [string range $port [string length $prefix] end-1]
        if {[string is integer -strict $bit]} { set width [expr {max($width, $bit + 1)}] }
    }
    if {$width == 0} { error "place_pins: no port $name\[*\]" }
    return $width
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc place_pin_row {names edge span} {
    namespace upvar pin_row layer layer track_offset track_offset track_pitch track_pitch \
        size size least_step least_step placed placed die_height die_height
    lassign $span start end
    set step [expr {($end - $start) / [llength $names]}]
    if {$step < $least_step} {
        error "place_pins: [llength $names] pins in [expr {$end - $start}] um on the $edge edge"
    }
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set index 0
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "place_pins: no port $name" }
        set x [expr {$start + ($index + 0.5) * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size $size -force_to_die_boundary
        lappend placed $name
        incr index
    }
    puts "place_pins: [llength $names] pins on the $edge edge from $start to $end um"
}

# Chains: each slice passes its own through, and the top's own follow,
# the last of them on axi_clk.
set slice_chains 0
foreach mterm [[[ord::get_db] findMaster cfe_slice] getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} { incr slice_chains }
}
set chains    [bus_width scan_in]
set axi_chain [expr {$chains - 1}]
set top_chain [expr {4 * $slice_chains}]

# ---------------------------------------------------------------------------
# Estimator link, south edge, west half
# ---------------------------------------------------------------------------

# Antenna-major from the west end, the I and Q bits of each antenna
# interleaved: est_data[32a+b], then est_data[32a+16+b].
set estimator {}
set antennas [expr {[bus_width est_data] / 32}]
for {set antenna 0} {$antenna < $antennas} {incr antenna} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend estimator "est_data\[[expr {32 * $antenna + $bit}]\]"
        lappend estimator "est_data\[[expr {32 * $antenna + 16 + $bit}]\]"
    }
}
lappend estimator {*}[bits est_tag 0 [expr {[bus_width est_tag] - 1}]] est_valid est_ready
place_pin_row $estimator south $cfe_est_span

# ---------------------------------------------------------------------------
# Detector link, south edge, east half
# ---------------------------------------------------------------------------

# Record fields from bit 0 upward: name, first bit, width, kind. A complex
# entry puts I bit b and Q bit b side by side.
set record_fields {
    r00 0 16 real       r11 16 16 real      r22 32 16 real      r33 48 16 real
    r01 64 32 complex   r02 96 32 complex   r03 128 32 complex
    r12 160 32 complex  r13 192 32 complex  r23 224 32 complex
    inv0 256 16 real    inv1 272 16 real    inv2 288 16 real    inv3 304 16 real
    tag 320 16 real     exponent 336 12 real clamp 348 4 real
}
set detector {det_valid det_ready}
foreach {field first width kind} $record_fields {
    if {$kind eq "complex"} {
        set half [expr {$width / 2}]
        for {set bit 0} {$bit < $half} {incr bit} {
            lappend detector "det_data\[[expr {$first + $bit}]\]"
            lappend detector "det_data\[[expr {$first + $half + $bit}]\]"
        }
    } else {
        lappend detector {*}[bits det_data $first [expr {$first + $width - 1}]]
    }
}
if {[llength $detector] != [bus_width det_data] + 2} {
    error "place_pins: record fields cover [expr {[llength $detector] - 2}] of [bus_width det_data] bits"
}
place_pin_row $detector south $cfe_det_span

# ---------------------------------------------------------------------------
# AXI4-Lite slave and its clock, north edge above the west column
# ---------------------------------------------------------------------------

set axi [list axi_clk axi_rst_n "scan_in\[$axi_chain\]" "scan_out\[$axi_chain\]"]
foreach {name width} {
    s_axi_awaddr 12  s_axi_awvalid 0  s_axi_awready 0
    s_axi_wdata 32   s_axi_wstrb 4    s_axi_wvalid 0   s_axi_wready 0
    s_axi_bresp 2    s_axi_bvalid 0   s_axi_bready 0
    s_axi_araddr 12  s_axi_arvalid 0  s_axi_arready 0
    s_axi_rdata 32   s_axi_rresp 2    s_axi_rvalid 0   s_axi_rready 0
} {
    if {$width == 0} { lappend axi $name } else { lappend axi {*}[bits $name 0 [expr {$width - 1}]] }
}
place_pin_row $axi north $cfe_axi_span

# ---------------------------------------------------------------------------
# Core clock, reset and the top's own chains, north edge mid-die
# ---------------------------------------------------------------------------

# clk stands at the centre of the span, above the channel that the tree's
# trunk runs down, with as many chain pins on either side.
set last_clk_chain [expr {$axi_chain - 1}]
set control [concat [bits scan_in $top_chain $last_clk_chain] scan_en clk rst_n \
    [bits scan_out $top_chain $last_clk_chain]]
place_pin_row $control north $cfe_control_span

# ---------------------------------------------------------------------------
# Slice chains, north edge above each slice
# ---------------------------------------------------------------------------

foreach span $cfe_scan_spans slice {0 1 2 3} {
    set pins {}
    set first [expr {$slice_chains * $slice}]
    for {set chain $first} {$chain < $first + $slice_chains} {incr chain} {
        lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_pin_row $pins north $span
}

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $pin_row::placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "place_pins: no place for [join $missing {, }]" }
