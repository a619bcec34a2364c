# ===========================================================================
# head_tag_metal.tcl : head-tag register reset made in metal on spares
# ===========================================================================

# ---------------------------------------------------------------------------
# Routed release 1.2 database and its constraints
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(METAL_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(METAL_BASE_DB)
source $::env(METAL_RC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {hypot($ax - $bx, $ay - $by) / double($::dbu)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Register, its clock gates and the core reset, by query
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_input_port\.head_tag_q\\?\[\d+\\?\]} [$inst getName]]} { lappend flops $inst }
}
set flops [lsort -command {apply {{a b} {
    regexp {\[(\d+)\\?\]} [$a getName] -> x
    regexp {\[(\d+)\\?\]} [$b getName] -> y
    expr {$x - $y}
}}} $flops]
if {[llength $flops] != 16} { error "head_tag_metal: [llength $flops] head-tag flops, not 16" }

# Each flop's clock, back through the tree's buffers to its gate
set gates [dict create]
foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "head_tag_metal: no gate ahead of [$flop getName]" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} break
        if {![is_repeater $inst]} { error "head_tag_metal: [$inst getName] ahead of [$flop getName]" }
        set net [[$inst findITerm A] getNet]
    }
    dict set gates [$inst getName] $inst
}

# The gates must clock the register alone, since their enable takes the
# reset too.
set flop_names [lmap flop $flops {$flop getName}]
dict for {name gate} $gates {
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[$inst getName] ni $flop_names} {
                error "head_tag_metal: gate $name also clocks [$inst getName]"
            }
        }
    }
}
set enable_nets [lsort -unique [lmap gate [dict values $gates] {[[$gate findITerm ENA] getNet] getName}]]
if {[llength $enable_nets] != 1} { error "head_tag_metal: gates take enables $enable_nets" }
set enable_net [$block findNet [lindex $enable_nets 0]]

# The reset flop keeps only QN, so its output net carries the reset
# inverted. Every copy behind the repeaters is found with its polarity.
set reset_flop ""
foreach inst [$block getInsts] {
    if {[string match {u_reset_ctrl.core_reset_q*} [$inst getName]]} { set reset_flop $inst }
}
if {$reset_flop eq ""} { error "head_tag_metal: no core reset flop" }
set reset_nets [dict create]
set pending [list [[$reset_flop findITerm QN] getNet] 0]
while {[llength $pending]} {
    set pending [lassign $pending net polarity]
    if {[dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        set master [[$inst getMaster] getName]
        lappend pending [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]
    }
}

# Net of the wanted polarity (1: core_reset, 0: its inverse) nearest POINT
proc nearest_reset_net {reset_nets wanted point} {
    set best ""
    set best_distance 1e9
    dict for {name entry} $reset_nets {
        lassign $entry net polarity
        if {$polarity != $wanted} continue
        foreach iterm [$net getITerms] {
            set distance [distance_um [centre [$iterm getInst]] $point]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------------

# A spare is free while every input is on its group's tie net.
proc free_spares {block kind} {
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp "^(spare_\\d+_\\d+)_${kind}_\\d+\$" [$inst getName] -> group]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "${group}_low"} { set free 0 }
        }
        if {$free} { lappend spares $inst }
    }
    return $spares
}

# Takes the free spare nearest POINT, or with SOURCE the one whose detour
# from SOURCE to POINT is least, and returns it with its distance to POINT.
proc take_nearest {spares_var point {source ""}} {
    upvar $spares_var spares
    set best -1
    set best_cost 1e9
    set index 0
    foreach spare $spares {
        set cost [distance_um [centre $spare] $point]
        if {$source ne ""} {
            set cost [expr {$cost + [distance_um $source [centre $spare]] - [distance_um $source $point]}]
        }
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        incr index
    }
    if {$best < 0} { error "head_tag_metal: no free spare left" }
    set spare [lindex $spares $best]
    set spares [lreplace $spares $best $best]
    return [list $spare [distance_um [centre $spare] $point]]
}

# ---------------------------------------------------------------------------
# Edits: D = D & !core_reset, enable = enable | core_reset
# ---------------------------------------------------------------------------

global_route -start_incremental

set and_spares [free_spares $block and2]
set or_spares  [free_spares $block or2]
set changed_nets [dict create]
set record {}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
}

# The flops with the least setup slack choose first, each the spare that
# adds the least wire to its data path: the detour from the D net's driver
# through the spare to the flop.
set by_slack {}
foreach flop $flops {
    set pin [get_pins [string map {[ \\[ ] \\]} "[$flop getName]/D"]]
    lappend by_slack [list [get_property $pin slack_max] $flop]
}

foreach entry [lsort -real -index 0 $by_slack] {
    set flop [lindex $entry 1]
    set point [centre $flop]
    set source [centre [[net_driver [[$flop findITerm D] getNet]] getInst]]
    lassign [take_nearest and_spares $point $source] spare distance
    regexp {\[(\d+)\\?\]} [$flop getName] -> bit
    set data_net [[$flop findITerm D] getNet]
    set reset_net [nearest_reset_net $reset_nets 0 [centre $spare]]
    set cleared [odb::dbNet_create $block eco_head_tag_d_$bit]

    $spare setDoNotTouch 0
    rewire [$spare findITerm A] $data_net
    rewire [$spare findITerm B] $reset_net
    rewire [$spare findITerm Y] $cleared
    rewire [$flop findITerm D] $cleared
    lappend record [format "%-40s %-24s %6.1f um  A %s  B %s" [$flop getName] [$spare getName] \
        $distance [$data_net getName] [$reset_net getName]]
}

set gate_points [lmap gate [dict values $gates] {centre $gate}]
set gate_x [expr {[tcl::mathop::+ {*}[lmap point $gate_points {lindex $point 0}]] / [llength $gate_points]}]
set gate_y [expr {[tcl::mathop::+ {*}[lmap point $gate_points {lindex $point 1}]] / [llength $gate_points]}]
lassign [take_nearest or_spares [list $gate_x $gate_y]] spare distance
set reset_net [nearest_reset_net $reset_nets 1 [centre $spare]]
set enable [odb::dbNet_create $block eco_head_tag_en]
$spare setDoNotTouch 0
rewire [$spare findITerm A] $enable_net
rewire [$spare findITerm B] $reset_net
rewire [$spare findITerm Y] $enable
dict for {name gate} $gates {
    rewire [$gate findITerm ENA] $enable
    lappend record [format "%-40s %-24s %6.1f um  A %s  B %s" $name [$spare getName] \
        [distance_um [centre $spare] [centre $gate]] [$enable_net getName] [$reset_net getName]]
}

# ---------------------------------------------------------------------------
# Routes of the changed nets only
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS)
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Every other net's wiring is marked fixed while the router runs, so that
# none of it moves to make way.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    $net setWireType FIXED
    lappend held $net
}
global_route -end_incremental
detailed_route -output_drc $::env(METAL_DRC_REPORT) -verbose 1
foreach net $held { $net setWireType ROUTED }
global_connect
check_placement

# ---------------------------------------------------------------------------
# Record and database
# ---------------------------------------------------------------------------

set handle [open $::env(METAL_REPORT) w]
puts $handle "spares"
foreach line $record { puts $handle "  $line" }
puts $handle "changed_nets [dict size $changed_nets]"
close $handle

set handle [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $changed_nets]] { puts $handle $name }
close $handle

# Changed paths end at the flops' D and the gates' enables.
set handle [open $::env(METAL_ENDPOINTS) w]
foreach flop $flops { puts $handle "[$flop getName]/D" }
dict for {name gate} $gates { puts $handle "$name/ENA" }
close $handle

write_db $::env(METAL_OUT_DB)
write_sdc $::env(METAL_OUT_SDC)
