# ===========================================================================
# flow_checks.tcl : constraints, macros and supplies after placement
# ===========================================================================

# Reads CHECK_DB with CHECK_LIBS, then the mode's CHECK_SDC as written;
# CHECK_LEGAL is 1 once the placement is legal.

set faults {}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every query of the SDC must find something. The wrappers count empty
# answers, and a -quiet query is the SDC's own choice.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $query]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}
foreach query $::empty_queries {
    lappend faults "constraint matches nothing: $query"
}

source $::env(CHECK_RC)
estimate_parasitics -placement

# Spare flops have D and CLK tied low on purpose and are never clocked, so
# their clock pins are taken out of the unclocked list. A warning whose
# list is then empty is dropped.
with_output_to_variable setup_text { check_setup -verbose }
set sections {}
foreach line [split $setup_text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "Warning:*" $line] || ![llength $sections]} {
        lappend sections [list $line]
        continue
    }
    if {[string match "*unclocked*" [lindex $sections end 0]] && [regexp {^spare_\d+_\d+_dff_\d+/CLK$} $line]} continue
    lset sections end [concat [lindex $sections end] [list $line]]
}
foreach section $sections {
    if {[string match "Warning:*" [lindex $section 0]] && [llength $section] == 1} continue
    foreach line $section { lappend faults "check_setup: $line" }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "macro $name is turned ([$inst getOrient]), so its pin edge is not vertical"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before detailed placement the cells stand off their rails, so only the
# grid itself is traced.
set grid_options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$grid_options } message]} {
        lappend faults "supply net $net: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set handle [open $::env(CHECK_REPORT) w]
foreach fault $faults { puts $handle $fault }
close $handle

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "FAULT $fault" }
    puts "flow_checks: [llength $faults] faults, listed in $::env(CHECK_REPORT)"
    exit 1
}
puts "flow_checks: constraints, macros and supplies pass"
