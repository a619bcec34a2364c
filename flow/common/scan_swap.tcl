# ===========================================================================
# scan_swap.tcl : flops to scan flops, clock gates onto scan_en
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan_swap: the design has no scan_en port" }
set enable_net [$enable_port getNet]

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same threshold, which has the same
# pins and QN polarity plus SE and SI. The instance keeps its name and
# nets; SI stays open until the chains are stitched.

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} continue

    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin of $master_name" }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Synthesis ties the test enable of every gate low; in shift mode the
# gates must pass the clock, so SE moves to scan_en and ties left without
# a load go.

set gates 0
set ties  {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL" && $old_net ne $enable_net} {
        $test_enable disconnect
        lappend ties $old_net
    }
    $test_enable connect $enable_net
    incr gates
}

foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Any other register would be left out of the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set name [$master getName]
    if {[$master isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
        error "scan_swap: [$inst getName] ($name) has no scan twin"
    }
}

puts "scan_swap: $swapped flops swapped, $gates clock gates on scan_en"
