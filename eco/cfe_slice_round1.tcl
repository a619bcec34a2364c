# ===========================================================================
# cfe_slice_round1.tcl : slice timing ECO at 986.43 ps, round 1
# ===========================================================================

# ---------------------------------------------------------------------------
# Routed base, its parasitics and the raised constraints
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE_DB)
source $::env(ECO_RC)

# ASAP7 has one set of RC rules, so the base's one SPEF serves both
# corners. It is read ahead of the SDC, whose port budgets count from the
# clock arrivals that it gives.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "eco: base at $::env(CLK_PERIOD_PS) ps"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Base cells and their connections
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Master, place and the net of every pin of INST
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set base_fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set base_fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers

set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental

set_dont_use $::env(ECO_DONT_USE)
set_opt_config -keep_sizing_vt 1

# Spare cells belong to the base layers and are never used by a repair.
set_dont_touch [get_cells -quiet spare_*]

# Setup is repaired to 5 ps past the period. At a hold margin of zero the
# repair also pads ends that meet hold by a few picoseconds, which sign-off
# does not ask for, so hold is repaired to 1 fs under zero and spends cells
# only on ends that miss it at either corner.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -0.001

# ---------------------------------------------------------------------------
# Changed cells
# ---------------------------------------------------------------------------

set changes [dict create added {} resized {} moved {} rewired {} removed {}]
set touched_nets [dict create]
set current [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    dict set current $name 1
    if {![dict exists $base $name]} {
        dict lappend changes added $name
    } else {
        lassign [dict get $base $name] master location orient pins
        if {$master ne [lindex $state 0]} {
            dict lappend changes resized $name
        } elseif {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
            dict lappend changes moved $name
        } elseif {$pins ne [lindex $state 3]} {
            # A cell in place whose pin joined another net: both nets are
            # routed again, its other nets stay.
            dict lappend changes rewired $name
            foreach {pin net} $pins {pin_now net_now} [lindex $state 3] {
                if {$net eq $net_now} continue
                foreach changed [list $net $net_now] {
                    if {$changed ne ""} { dict set touched_nets $changed 1 }
                }
            }
            continue
        } else {
            continue
        }
        foreach {pin net} $pins { if {$net ne ""} { dict set touched_nets $net 1 } }
    }
    foreach {pin net} [lindex $state 3] { if {$net ne ""} { dict set touched_nets $net 1 } }
}
dict for {name state} $base {
    if {[dict exists $current $name]} continue
    dict lappend changes removed $name
    foreach {pin net} [lindex $state 3] { if {$net ne ""} { dict set touched_nets $net 1 } }
}

# ---------------------------------------------------------------------------
# Legalization with every unchanged cell locked
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Legalization may have moved a new or resized cell's pins, so the nets of
# every cell that differs from the base now are taken afresh.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [lrange [dict get $base $name] 0 2] eq [lrange [cell_state $inst] 0 2]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
    }
}

# ---------------------------------------------------------------------------
# Routes of the touched nets only
# ---------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# ---------------------------------------------------------------------------
# Fill cells and supplies
# ---------------------------------------------------------------------------

filler_placement [dict keys $base_fillers]
global_connect
check_placement

# ---------------------------------------------------------------------------
# Record and database
# ---------------------------------------------------------------------------

set handle [open $::env(ECO_CHANGES) w]
foreach kind {added resized moved rewired removed} {
    puts $handle [format "%-8s %d" $kind [llength [dict get $changes $kind]]]
}
puts $handle [format "%-8s %d" rerouted $rerouted]
foreach kind {added resized moved rewired removed} {
    foreach name [lsort [dict get $changes $kind]] {
        set was [expr {[dict exists $base $name] ? [lindex [dict get $base $name] 0] : "-"}]
        set inst [$block findInst $name]
        set now [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        puts $handle [format "%-8s %s %s %s" $kind $name $was $now]
    }
}
close $handle

write_db $::env(ECO_OUT_DB)
write_sdc $::env(ECO_OUT_SDC)
