# ===========================================================================
# post_floorplan.tcl : scan swap, slice clock latency for placement
# ===========================================================================

source $::env(CFE_ROOT)/flow/common/scan_swap.tcl

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------

# Until the tree stands the clocks are ideal, while each slice's view
# carries its own tree of some 240 ps at the slow corner. Every path out
# of a slice would look that much tighter, and every path into one that
# much looser, than once the top's tree is balanced against the slices.
# Their clock pins take minus that insertion delay as ideal latency for
# placement, and pre_cts.tcl takes it off again.
proc first_value {text type} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;.*?cell_rise[^\x7b]*\x7b\s*values\("([-0-9.]+)[,"]}]
    if {![regexp $pattern $text -> value]} {
        error "post_floorplan: no $type arc on the slice's clk pin"
    }
    return $value
}

set handle [open $::env(CFE_SLICE_SLOW_LIB)]
set view [read $handle]
close $handle
if {![regexp {pin\("clk"\) \x7b(.*?)\n    pin\(} $view -> clock_pin]} {
    error "post_floorplan: no clk pin in $::env(CFE_SLICE_SLOW_LIB)"
}
set insertion [expr {([first_value $clock_pin min_clock_tree_path] + [first_value $clock_pin max_clock_tree_path]) / 2.0}]

set slice_clocks [get_pins -of_objects [get_cells -filter "ref_name == cfe_slice"] -filter "name == clk"]
if {[llength $slice_clocks] != 4} { error "post_floorplan: [llength $slice_clocks] slice clock pins" }
set_clock_latency [expr {-$insertion}] $slice_clocks
puts [format "post_floorplan: slice clock pins at %.1f ps of ideal latency" [expr {-$insertion}]]

