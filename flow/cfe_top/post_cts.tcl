# ===========================================================================
# post_cts.tcl : SRAM clocks, axi_clk balance, repair behind the tree
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Mean of the early and late rising arrival of CLOCK at PIN at the slow
# corner, in ps; empty where the clock does not reach the pin
proc slow_arrival {clock pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival of CLOCK at the clock pins of its own registers
proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $master] || $master eq "cfe_slice"} continue
        set time [slow_arrival $clock $pin]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {!$count} { error "post_cts: no arrival of $clock at its registers" }
    return [expr {$total / $count}]
}

# Nets of the clk tree that carry the clock upright from a buffer, each
# with its driver's output pin and place
proc tree_taps {root} {
    set taps {}
    set queue [list [list $root 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                if {!$inverted && [string match BUF* $master]} {
                    lassign [$inst getLocation] x y
                    lappend taps [list $net [$inst getName]/[[$iterm getMTerm] getName] $x $y]
                }
                continue
            }
            if {![regexp {^(BUF|INV)} $master]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return $taps
}

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold at every corner, against a clock to
# output of about 36 ps at the fast corner, so an SRAM clocked with the
# registers costs hold buffers on each of its 140 inputs and those spend
# the setup slack of the same paths. Each SRAM is therefore clocked
# CFE_TOP_SRAM_LEAD_PS (slow corner) ahead of the registers' mean arrival,
# by a branch of its own: strong buffers at most 40 um apart from beside
# the driver of a tree net to the SRAM. The tree sees one more input pin,
# and the branch moves one level up the tree while it arrives late.
estimate_parasitics -placement
set root [[$block findBTerm clk] getNet]
set register_time [register_mean clk]
set aim [expr {$register_time - $::env(CFE_TOP_SRAM_LEAD_PS)}]
set units [$block getDbUnitsPerMicron]
set branch_step [expr {40 * $units}]
set ::cfe_branch_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

set taps {}
foreach tap [tree_taps $root] {
    set time [slow_arrival clk [lindex $tap 1]]
    if {$time ne ""} { lappend taps [list {*}$tap $time] }
}
if {![llength $taps]} { error "post_cts: no buffered net in the clk tree" }

# A leaf buffer's delay, measured on the tree, stands for each of the
# branch's own.
set stages {}
foreach tap $taps {
    set driver [lindex [split [lindex $tap 1] /] 0]
    set input [slow_arrival clk $driver/A]
    if {$input ne ""} { lappend stages [expr {[lindex $tap 4] - $input}] }
}
set stage [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]

# The buffer that drives NET, or NULL
proc net_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Buffers from beside the driver of PARENT to the SRAM pins ITERMS at X Y;
# returns the branch's buffers and nets.
proc lay_branch {name parent x y iterms step} {
    set block [ord::get_db_block]
    lassign [[net_buffer $parent] getLocation] x0 y0
    set count [expr {max(1, int(ceil((abs($x - $x0) + abs($y - $y0)) / double($step))))}]
    set input $parent
    set made {}
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set buffer [odb::dbInst_create $block $::cfe_branch_buffer ${name}buf_$index]
        set output [odb::dbNet_create $block ${name}_$index]
        $output setSigType CLOCK
        $buffer setLocation [expr {round($x0 + ($x - $x0) * $share)}] [expr {round($y0 + ($y - $y0) * $share)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        lappend made $buffer $output
        set input $output
    }
    foreach iterm $iterms { $iterm connect $input }
    return $made
}

proc remove_branch {made iterms} {
    foreach iterm $iterms { $iterm disconnect }
    foreach {buffer net} $made {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set pins_of [dict create]
foreach entry $::cfe_sram_clocks {
    lassign $entry inst_name pin_name
    dict lappend pins_of $inst_name $pin_name
}

set count 0
dict for {inst_name pin_names} $pins_of {
    set macro [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names { $macro findITerm $pin_name }]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

    # Each tree net's arrival plus one stage per branch buffer, nearest to
    # the aim; the nearer net wins a tie.
    set best {}
    foreach tap $taps {
        lassign $tap net pin x y time
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set buffers [expr {max(1, int(ceil($span / double($branch_step))))}]
        set miss [expr {round(abs($time + $buffers * $stage - $aim) / 5.0)}]
        if {![llength $best] || $miss < [lindex $best 1] || ($miss == [lindex $best 1] && $span < [lindex $best 2])} {
            set best [list $net $miss $span]
        }
    }
    set parent [lindex $best 0]

    set name cfe_sram_clk_$count
    set made [lay_branch $name $parent $pin_x $pin_y $iterms $branch_step]
    for {set level 0} {$level < 4} {incr level} {
        estimate_parasitics -placement
        set time [slow_arrival clk $inst_name/[lindex $pin_names 0]]
        if {$time <= $aim + $stage / 2.0} break
        set upper [[[net_buffer $parent] findITerm A] getNet]
        if {$upper eq "NULL" || [net_buffer $upper] eq "NULL"} break
        remove_branch $made $iterms
        set parent $upper
        set made [lay_branch $name $parent $pin_x $pin_y $iterms $branch_step]
    }
    puts [format "post_cts: %s %s from %s by %d buffers at %.1f ps, aimed at %.1f ps, registers at %.1f ps" \
        $inst_name $pin_names [$parent getName] [expr {[llength $made] / 2}] $time $aim $register_time]
    incr count
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Clock gates of the AXI4-Lite slave
# ---------------------------------------------------------------------------

# The tree builder puts a large buffer behind every clock gate, and each
# gate of the slave drives five to seven flops through it. The buffer put
# these flops, the write data's port registers among them, 60 ps behind
# the slave's other flops once routed, while the estimate read them
# alike. A gate with at most eight flops behind its buffer drives them
# itself.
proc gate_buffer {gate} {
    set loads [[[$gate findITerm GCLK] getNet] getITerms]
    set inputs [lmap iterm $loads { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $inputs] != 1} { return NULL }
    set buffer [[lindex $inputs 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { return NULL }
    return $buffer
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_axi_slave.* [$inst getName]]} {
        lappend gates $inst
    }
}
set unbuffered 0
foreach gate $gates {
    set buffer [gate_buffer $gate]
    if {$buffer eq "NULL"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set behind [[$buffer findITerm Y] getNet]
    set flops [lmap iterm [$behind getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $flops] > 8} continue
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $gated
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $behind
    incr unbuffered
}
puts "post_cts: $unbuffered clock gates of the AXI4-Lite slave drive their flops without a buffer"

# ---------------------------------------------------------------------------
# axi_clk balanced against clk
# ---------------------------------------------------------------------------

# The tree builder balances clk's registers against the slices' insertion
# delay, which puts them 350 to 420 ps behind the small axi_clk tree. Both
# clocks leave the SoC aligned, so buffers are added ahead of the axi_clk
# tree until its registers' mean arrival meets clk's.
set pin_box [[$block findBTerm axi_clk] getBBox]
set location [list [expr {[$pin_box xCenter] / double($units)}] [expr {[$pin_box yMin] / double($units) - 4.0}]]

proc axi_gap {clk_mean} {
    estimate_parasitics -placement
    return [expr {$clk_mean - [register_mean axi_clk]}]
}

set delay_buffer BUFx4_ASAP7_75t_R
set gap [axi_gap $register_time]
set added 0
puts [format "post_cts: axi_clk registers %.1f ps ahead of clk's" $gap]
while {$gap > 0} {
    insert_buffer -buffer_cell $delay_buffer -net axi_clk -location $location \
        -buffer_name cfe_axi_clk_delay -net_name cfe_axi_clk_late
    incr added
    set step [expr {$gap - [set gap [axi_gap $register_time]]}]
    if {$step <= 0} { error "post_cts: a buffer ahead of the axi_clk tree gained nothing" }
    if {$gap < $step / 2.0} break
}
puts [format "post_cts: %d %s ahead of the axi_clk tree, axi_clk registers now %.1f ps ahead of clk's" \
    $added $delay_buffer $gap]
detailed_placement

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# the SDC takes once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CFE_TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Hold waits for the global routes. On this tree's estimate it took 2,000
# to 3,000 hold buffers that the routed clock wires did not need, in a
# strip that has no room to spare.
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
puts [format "post_cts setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
