# ===========================================================================
# post_cts.tcl : macro clocks onto the tree, constraints, repair
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ---------------------------------------------------------------------------

# Nets of the tree below NET that feed registers and carry the clock
# unchanged (through buffers and an even number of inverters). Where a
# leaf's driver is a buffer, its input net one level up is given instead,
# with that buffer's master and place.
proc tree_taps {net} {
    set taps {}
    set stack [list [list $net 0 NULL]]
    set visited {}
    while {[llength $stack]} {
        set stack [lassign $stack entry]
        lassign $entry net inversions parent
        if {[$net getId] in $visited} continue
        lappend visited [$net getId]
        set register_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} $master]} {
                incr register_loads
            } elseif {[string match {BUF*} $master] || [string match {HB*} $master] ||
                      [string match {INV*} $master] || [string match {CKINV*} $master]} {
                set flip [string match {*INV*} $master]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend stack [list [$out getNet] [expr {$inversions + $flip}] \
                            [expr {$flip ? "NULL" : $net}]]
                    }
                }
            }
        }
        if {!$register_loads || $inversions % 2 || $parent eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                lappend taps [list $parent [$driver getMaster] {*}[$iterm getAvgXY]]
            }
        }
    }
    return $taps
}

# Each SRAM gets a buffer of its own, of the leaf buffers' size, on the tap
# nearest its clock pins, so that it stands in the tree as one more leaf.
# Hung on a leaf or a tap directly, its 25 fF a pin with the wire to the
# bank slowed that net's other registers by up to 120 ps after routing.
set pins_of [dict create]
foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin_name net_name
    dict lappend pins_of [list $inst_name $net_name] $pin_name
}

set taps_of [dict create]
set count 0
dict for {key pin_names} $pins_of {
    lassign $key inst_name net_name
    if {![dict exists $taps_of $net_name]} {
        dict set taps_of $net_name [tree_taps [$block findNet $net_name]]
    }
    set taps [dict get $taps_of $net_name]
    if {![llength $taps]} { error "post_cts: no register tree below $net_name" }

    set macro [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names { $macro findITerm $pin_name }]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach tap $taps {
        lassign $tap tap_net master found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $tap_net $master $distance]
        }
    }
    lassign $best tap_net master distance

    set buffer [odb::dbInst_create $block $master "clkbuf_macro_${count}_$net_name"]
    set macro_net [odb::dbNet_create $block "clknet_macro_${count}_$net_name"]
    $macro_net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
        set iterm [$buffer findITerm [$mterm getName]]
        switch [$mterm getIoType] {
            INPUT  { $iterm connect $tap_net }
            OUTPUT { $iterm connect $macro_net }
        }
    }
    foreach iterm $iterms { $iterm connect $macro_net }
    puts [format "post_cts: %s %s by %s from %s, %.1f um away" $inst_name $pin_names [$master getName] \
        [$tap_net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    incr count
}
global_connect

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# SDC takes once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

source $::env(COMMON_FLOW_DIR)/repair_settings.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
