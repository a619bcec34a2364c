# ===========================================================================
# scan_stitch.tcl : scan chains by location, after global placement
# ===========================================================================

# Chains are the scan_in[i] and scan_out[i] ports. SCAN_CHAIN_CLOCKS may
# give each chain its clock port as "i:clock ..."; without it every chain
# takes flops of the one clock. The flops of a clock are split among its
# chains in stripes of equal count from west to east. A chain runs north
# to south down the west half of its stripe and back up the east half,
# so that it starts and ends near its ports on the north edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Port that a clock pin is fed from, through buffers, inverters and gates
proc stitch_clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [stitch_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

proc stitch_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Buffer from FROM_NET onto a new net, placed at TERM's pin
proc stitch_port_buffer {block master term from_net name} {
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set to_net [odb::dbNet_create $block "${name}_buffered"]
    foreach mterm [$master getMTerms] {
        switch [$mterm getIoType] {
            INPUT  { [$buffer findITerm [$mterm getName]] connect $from_net }
            OUTPUT { [$buffer findITerm [$mterm getName]] connect $to_net }
        }
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $to_net
}

proc stitch_centre {inst dbu} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---------------------------------------------------------------------------
# Chains and clocks
# ---------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend chains $index }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { error "scan_stitch: no scan_in ports" }

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [stitch_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan_stitch: the clock of [$inst getName] comes from no port" }
    dict lappend flops_by_clock $clock $inst
}

set chain_clock [dict create]
if {[info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) ne ""} {
    foreach entry $::env(SCAN_CHAIN_CLOCKS) {
        lassign [split $entry :] index clock
        dict set chain_clock $index $clock
    }
} elseif {[dict size $flops_by_clock] == 1} {
    foreach index $chains { dict set chain_clock $index [lindex [dict keys $flops_by_clock] 0] }
} else {
    error "scan_stitch: flops of [dict keys $flops_by_clock] need SCAN_CHAIN_CLOCKS"
}

set chain_max [expr {[info exists ::env(SCAN_CHAIN_MAX)] ? $::env(SCAN_CHAIN_MAX) : 1000}]

# Ports get their buffers before global placement, while the scan outputs
# are still tied low and the scan inputs drive nothing, so the chains get
# theirs here when SCAN_PORT_BUFFER names the cell.
set port_buffer NULL
if {[info exists ::env(SCAN_PORT_BUFFER)] && $::env(SCAN_PORT_BUFFER) ne ""} {
    set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    if {$port_buffer eq "NULL"} { error "scan_stitch: no cell $::env(SCAN_PORT_BUFFER)" }
}

# ---------------------------------------------------------------------------
# Order and connect
# ---------------------------------------------------------------------------

set report {}
dict for {clock flops} $flops_by_clock {
    set own {}
    dict for {index chain_of} $chain_clock {
        if {$chain_of eq $clock} { lappend own $index }
    }
    if {![llength $own]} { error "scan_stitch: no chain for the flops of $clock" }
    set own [lsort -integer $own]

    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[stitch_centre $inst $dbu] $inst]
    }
    set placed [lsort -real -index 0 $placed]
    set per_chain [expr {int(ceil(double([llength $placed]) / [llength $own]))}]
    if {$per_chain > $chain_max} {
        error "scan_stitch: $per_chain flops of $clock per chain, over $chain_max"
    }

    set start 0
    foreach index $own {
        set stripe [lrange $placed $start [expr {$start + $per_chain - 1}]]
        incr start $per_chain
        set half [expr {[llength $stripe] / 2}]
        set down [lsort -real -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set up   [lsort -real -increasing -index 1 [lrange $stripe $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 2 }]

        set scan_in  [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_out eq "NULL"} { error "scan_stitch: no scan_out\[$index\]" }

        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_net_$index"]
            $scan_in connect $previous
        }
        if {$port_buffer ne "NULL"} {
            set previous [stitch_port_buffer $block $port_buffer $scan_in $previous "scan_in_$index"]
        }
        foreach inst $order {
            set scan_data [$inst findITerm SI]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $previous
            set previous [stitch_net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
        }

        # The RTL drives the scan output low; its tie goes.
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            set driver [stitch_driver $old_net]
            if {$driver ne "NULL"} {
                if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    error "scan_stitch: scan_out\[$index\] is driven by [[$driver getInst] getName]"
                }
                odb::dbInst_destroy [$driver getInst]
            }
            $scan_out disconnect
            if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
                odb::dbNet_destroy $old_net
            }
        }
        if {$port_buffer ne "NULL"} {
            set previous [stitch_port_buffer $block $port_buffer $scan_out $previous "scan_out_$index"]
        }
        $scan_out connect $previous

        lappend report [format "%-4s %-8s %5d  %s  %s" $index $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

# The port buffers take their supplies from the grid's connection rules.
if {$port_buffer ne "NULL"} {
    global_connect
}

set chain_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set handle [open $chain_file w]
puts $handle [join $report \n]
close $handle
puts "scan_stitch: [llength $report] chains, written to $chain_file"
