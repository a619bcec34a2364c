# ===========================================================================
# ir_distributed.tcl : static drop of the routed top, slices spread out
# ===========================================================================

# The drop analysis of a hardened block takes the block's power at the
# middle of each of its supply pins, so that a slice's 75 mW enter the
# top's grid at one column, x at the slice's centre, and the two or three
# M7 straps there carry all of it. This check cuts each slice into
# IR_PARTS columns of its supply straps (ir_parts.py), gives each column
# its share of the slice's power, and solves the same grid from the same
# feed points. With IR_PARTS = 1 it takes the slice whole.

foreach lef $::env(IR_LEFS) { read_lef $lef }
foreach library $::env(IR_LIBS) { read_liberty $library }
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $::env(IR_LAYOUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Resistances: the platform's per-micron values at each layer's minimum
# width, as ohms a square, and its via values as ohms a cut
# ---------------------------------------------------------------------------

set rc_file [open $::env(IR_RC)]
set rc_text [read $rc_file]
close $rc_file
set rc_layers 0
foreach line [split $rc_text "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm_per_um]} {
        set layer [$tech findLayer $name]
        set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
        $layer setResistance [expr {$kohm_per_um * 1000.0 * $width}]
        puts "ir_distributed: $name [format %.3f [$layer getResistance]] ohm/sq"
        incr rc_layers
    } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
        puts "ir_distributed: $name [format %.2f [expr {$kohm * 1000.0}]] ohm/cut"
        incr rc_layers
    }
}
if {$rc_layers == 0} { error "ir_distributed: no resistances read from $::env(IR_RC)" }

# ---------------------------------------------------------------------------
# Slices into columns
# ---------------------------------------------------------------------------

set part_master [[ord::get_db] findMaster $ir_part_master]
if {$part_master eq "NULL"} { error "ir_distributed: no master $ir_part_master" }
set slice_mw $::env(IR_SLICE_MW)
set part_watts [expr {$slice_mw / 1000.0 / $ir_part_count}]
set parts {}
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfe_slice"} { continue }
    if {[$inst getOrient] ne "R0"} {
        error "ir_distributed: [$inst getName] is placed [$inst getOrient]; only R0 is handled"
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]
    odb::dbInst_destroy $inst
    for {set k 0} {$k < $ir_part_count} {incr k} {
        set part [odb::dbInst_create $block $part_master ${name}_part$k]
        $part setLocation [expr {$x + $ir_part_left + $k * $ir_part_width}] $y
        $part setOrient R0
        $part setPlacementStatus FIRM
        lappend parts [$part getName]
    }
    incr slices
}
if {$slices == 0} { error "ir_distributed: no cfe_slice instance in $::env(IR_DEF)" }
puts "ir_distributed: $slices slices in $ir_part_count columns each, [format %.4f [expr {$part_watts * 1000.0}]] mW a column"

add_global_connection -net VDD -inst_pattern {.*_part[0-9]+} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*_part[0-9]+} -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------------------
# Power: the slices' own figure, 4 mW an SRAM, the top's cells at 20%
# input activity
# ---------------------------------------------------------------------------

foreach part $parts {
    set_pdnsim_inst_power -inst $part -power $part_watts
}
set srams 0
foreach inst [$block getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.004
        incr srams
    }
}
puts "ir_distributed: $srams SRAMs at 4 mW"
set_power_activity -input -activity 0.2

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC).$net.csv \
        -voltage_file $::env(IR_OUT).$net.voltage.csv
}
