# ===========================================================================
# flat_timing.tcl : both levels timed flat in one mode and corner
# ===========================================================================

# The kit's cell libraries give thousands of timing groups on output ports.
suppress_msg 1212

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc record {key args} {
    puts $::summary [format "%-36s %s" $key [join $args " "]]
    flush $::summary
}

proc elapsed {} {
    return [expr {([clock milliseconds] - $::start) / 1000.0}]
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
    if {[finite $value]} { return [format %.2f $value] }
    return none
}

set start [clock milliseconds]
record session $::env(FLAT_MODE) $::env(FLAT_CORNER)

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cfe_top

set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "cfe_slice"} { lappend slices [get_full_name $cell] }
}
if {![llength $slices]} { error "flat_timing: no instance of cfe_slice in cfe_top" }
set slices [lsort $slices]
record slices {*}$slices
record cells [llength [get_cells -hierarchical *]]
record linked_s [elapsed]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The top's SPEF is read first. Read after the slices', it replaces the
# parasitics of every net that crosses a slice boundary, and the wire on
# the slice's side of the pin is lost.
puts "flat_timing: parasitics begin"
if {$::env(FLAT_TOP_SPEF) ne ""} { read_spef $::env(FLAT_TOP_SPEF) }
foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }
puts "flat_timing: parasitics end"
record top_parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : "read"}]

# A driver whose net has no load has no wire, so it is counted apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set handle [open $out_dir/annotation.txt w]
puts $handle $text
close $handle
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} continue
    lappend $section $name
}
set floating 0
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    } else {
        incr floating
    }
}
record annotation_unannotated [llength $loaded] [lrange $loaded 0 4]
record annotation_partial [llength $partial] [lrange $partial 0 4]
record annotation_floating $floating
record parasitics_s [elapsed]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC is read as sign-off reads it behind the clock tree. Given a
# sign-off run of the top, the SDC that the run applied in this mode and
# corner is read instead, so that the port budgets count from the
# reference registers that sign-off took at the top rather than from the
# mean over both levels' registers. Sign-off writes it in ns.
if {$::env(FLAT_SIGNOFF_SDC) ne ""} {
    set_cmd_units -time ns
    read_sdc $::env(FLAT_SIGNOFF_SDC)
    set_cmd_units -time ps
    set period [get_property [get_clocks clk] period]
    if {$::env(FLAT_MODE) eq "func" && abs($period - $::env(FLAT_PERIOD_PS)) > 0.01} {
        error "$::env(FLAT_SIGNOFF_SDC) gives clk a period of $period ps, not $::env(FLAT_PERIOD_PS)"
    }
    record signoff_sdc $::env(FLAT_SIGNOFF_SDC)
} else {
    set ::env(CLK_PERIOD_PS) $::env(FLAT_PERIOD_PS)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its own SRAMs. The slices' SRAMs have typical
# views as well, so every fake SRAM gets the 10% that the slice's SDC gives.
set srams [get_lib_cells -quiet */fake*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

write_sdc $out_dir/constraints.sdc
# Spare flops have D and CLK tied low on purpose and are never clocked, so
# their clock pins leave the unclocked list, and a warning whose list is
# then empty is dropped.
with_output_to_variable setup_text { check_setup -verbose }
set sections {}
foreach line [split $setup_text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "Warning:*" $line] || ![llength $sections]} {
        lappend sections [list $line]
        continue
    }
    if {[string match "*unclocked*" [lindex $sections end 0]] && [regexp {(^|/)spare_\d+_\d+_dff_\d+/CLK$} $line]} continue
    lset sections end [concat [lindex $sections end] [list $line]]
}
set handle [open $out_dir/check_setup.txt w]
foreach section $sections {
    if {[string match "Warning:*" [lindex $section 0]] && [llength $section] == 1} continue
    puts $handle [join $section \n]
}
close $handle
record constraints_s [elapsed]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# A pin belongs to the slice whose instance name it starts with, and
# every other pin to the top.
proc region {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} { return $slice }
    }
    return top
}

set regions [concat top $slices]
foreach region $regions {
    set starts($region) {}
    set ends($region) {}
}
foreach pin [all_registers -clock_pins] {
    lappend starts([region [get_full_name $pin]]) $pin
}
foreach pin [all_registers -data_pins] {
    lappend ends([region [get_full_name $pin]]) $pin
}

# Clock gates are not registers, but their enable pins carry checks.
foreach cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $pin] ne "CLK"} { lappend ends([region [get_full_name $pin]]) $pin }
    }
}

set all_starts {}
set all_ends {}
foreach region $regions {
    set all_starts [concat $all_starts $starts($region)]
    set all_ends [concat $all_ends $ends($region)]
    record registers_$region [llength $starts($region)] [llength $ends($region)]
}
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]

# Worst slack of the paths that the arguments select
proc worst {check args} {
    set lowest ""
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$lowest eq "" || $slack < $lowest} { set lowest $slack }
    }
    return $lowest
}

# Slack, startpoint and endpoint of each failing endpoint
proc failing {check args} {
    set found {}
    set paths [find_timing_paths -path_delay $check -slack_max 0.0 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0.0} continue
        lappend found [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $found
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# Worst paths that the arguments select, written to a file, and their
# lowest slack
proc report {check file args} {
    # The body runs in another frame and its errors are caught, so it gets
    # its values already in place and an empty report stops the session.
    with_output_to_variable text [list report_checks -path_delay $check -group_path_count 5 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock_expanded \
        -fields {fanout cap slew} -digits 2 {*}$args]
    if {[string trim $text] eq ""} { error "flat_timing: no report for $file" }
    set handle [open $::out_dir/$file w]
    puts $handle $text
    close $handle
    set lowest ""
    foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        if {$lowest eq "" || $slack < $lowest} { set lowest $slack }
    }
    return $lowest
}

set slice_starts {}
set slice_ends {}
foreach slice $slices {
    set slice_starts [concat $slice_starts $starts($slice)]
    set slice_ends [concat $slice_ends $ends($slice)]
}

foreach check $::env(FLAT_CHECKS) {
    set name [dict get {max setup min hold} $check]

    # Every path, as the timer sums them
    set wns [worst_slack -$check]
    record ${name}_all_wns_ps [ps $wns]
    record ${name}_all_tns_ps [ps [total_negative_slack -$check]]
    record ${name}_all_failing [sta::endpoint_violation_count $check]

    # Register to register, which the check judges
    set register_wns [report $check ${name}_paths.rpt -from $all_starts -to $all_ends]
    set register_paths {}
    if {[finite $register_wns] && $register_wns < 0.0} {
        set register_paths [failing $check -from $all_starts -to $all_ends]
    }
    set tns 0.0
    set pairs [dict create]
    set handle [open $out_dir/${name}_failing.txt w]
    foreach item $register_paths {
        lassign $item slack from to
        set tns [expr {$tns + $slack}]
        dict incr pairs "[region $from]>[region $to]"
        puts $handle [format "%10.2f  %s  %s" $slack $from $to]
    }
    close $handle
    record ${name}_wns_ps [ps $register_wns]
    record ${name}_tns_ps [ps $tns]
    record ${name}_failing [llength $register_paths]
    dict for {pair count} $pairs { record ${name}_failing_$pair $count }

    # Paths from or to a port, which sign-off judges at the top
    set port_wns ""
    set port_count 0
    foreach {file selection} [list ${name}_from_ports.rpt [list -from $ports_in] \
                                   ${name}_to_ports.rpt [list -to $ports_out]] {
        set slack [report $check $file {*}$selection]
        if {![finite $slack]} continue
        if {$port_wns eq "" || $slack < $port_wns} { set port_wns $slack }
        if {$slack < 0.0} { incr port_count [llength [failing $check {*}$selection]] }
    }
    record ${name}_ports_wns_ps [ps $port_wns]
    record ${name}_ports_failing $port_count

    # The two groups must hold the timer's worst path.
    set lowest [lindex [lsort -real [lsearch -all -inline -not [list $register_wns $port_wns] {}]] 0]
    if {[finite $wns] && ($lowest eq "" || abs($lowest - $wns) > 0.01)} {
        error "flat_timing: the worst $name path ([ps $wns]) is neither between registers nor at a port"
    }

    # Across a slice boundary, and inside each level
    record ${name}_into_slices_ps [ps [report $check ${name}_into_slices.rpt -from $starts(top) -to $slice_ends]]
    record ${name}_out_of_slices_ps [ps [report $check ${name}_out_of_slices.rpt -from $slice_starts -to $ends(top)]]
    foreach region $regions {
        record ${name}_inside_$region [ps [worst $check -from $starts($region) -to $ends($region)]]
    }

    report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format end > $out_dir/${name}_endpoints.rpt
    record ${name}_s [elapsed]
}

# ---------------------------------------------------------------------------
# Clock latency at the registers
# ---------------------------------------------------------------------------

# Latency is the mean of the early and the late rising arrival at a
# register's clock pin. SRAMs are left out.
set latencies [dict create]
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[regexp {(^|/)spare_\d+_\d+_dff_\d+/CLK$} [get_full_name $pin]]} {
        incr spare_flops
        continue
    }
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![finite $early] || ![finite $late]} {
        incr unclocked
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict lappend latencies $clock [region [get_full_name $pin]] [expr {($early + $late) / 2.0}]
}
record registers_without_one_clock $unclocked
record spare_flops $spare_flops

dict for {clock pairs} $latencies {
    set values [dict create]
    foreach {region value} $pairs { dict lappend values $region $value }
    set reference ""
    foreach region $regions {
        if {![dict exists $values $region]} continue
        set times [dict get $values $region]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$region eq "top"} { set reference $mean }
        set offset none
        if {$reference ne ""} { set offset [ps [expr {$mean - $reference}]] }
        record latency_${clock}_$region [llength $times] [ps $mean] [ps [tcl::mathfunc::min {*}$times]] \
            [ps [tcl::mathfunc::max {*}$times]] $offset
    }
    set all {}
    foreach {region value} $pairs { lappend all $value }
    record skew_${clock}_ps [ps [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# The port budgets count from the register that the SDC took as the mean.
set handle [open $out_dir/constraints.sdc]
set references [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp -- {-clock \[get_clocks \{?([^\]\} ]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $handle
dict for {clock pins} $references {
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        record reference_${clock} [region $name] [ps [expr {($early + $late) / 2.0}]] $name
    }
}

report_clock_skew -digits 1 > $out_dir/clock_skew.rpt
record total_s [elapsed]
record complete yes
close $summary
