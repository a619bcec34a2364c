# ===========================================================================
# spare_cells.tcl : spare gate groups on a regular grid
# ===========================================================================

# Sourced after global placement with ::spare_pitch (um) and ::spare_exclude,
# a list of {x0 y0 x1 y1} boxes (um) that get no group. A group goes in each
# tile of the grid over the core that holds room for it in the rows, at the
# free point nearest the tile's centre. Detailed placement legalizes it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------------------

set spare_kinds {
    and2 AND2x2_ASAP7_75t_R   4
    or2  OR2x2_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R   2
    inv  INVx2_ASAP7_75t_R    2
    buf  BUFx4f_ASAP7_75t_R   2
    xor2 XOR2x1_ASAP7_75t_R   1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    dff  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie_master TIELOx1_ASAP7_75t_R

set group_cells {}
set group_width 0
foreach {kind name count} $spare_kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare_cells: no master $name" }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells ${kind}_$index $master
        incr group_width [$master getWidth]
    }
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} { error "spare_cells: no master $spare_tie_master" }
lappend group_cells tie $tie_master
incr group_width [$tie_master getWidth]

# The group stands in two rows, each holding about half of its width.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set half_width [expr {($group_width / 2 / $site_width + 2) * $site_width}]

# ---------------------------------------------------------------------------
# Free room: rows less the excluded boxes and placement blockages
# ---------------------------------------------------------------------------

set blocked {}
foreach box $::spare_exclude {
    lassign $box x0 y0 x1 y1
    lappend blocked [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc spare_row_span {rows y x0 x1} {
    if {![dict exists $rows $y]} { return "" }
    foreach segment [dict get $rows $y] {
        lassign $segment start end orient
        if {$x0 >= $start && $x1 <= $end} { return $orient }
    }
    return ""
}

proc spare_is_blocked {blocked x0 y0 x1 y1} {
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

# ---------------------------------------------------------------------------
# One group a tile
# ---------------------------------------------------------------------------

set core  [$block getCoreArea]
set pitch [expr {round($::spare_pitch * $dbu)}]
set step  [expr {10 * $site_width}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tiers   [expr {int(ceil(double([$core dy]) / $pitch))}]
set row_ys  [lsort -integer [dict keys $rows]]

set groups 0
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
    for {set tier 0} {$tier < $tiers} {incr tier} {
        set tx0 [expr {[$core xMin] + $column * $pitch}]
        set ty0 [expr {[$core yMin] + $tier * $pitch}]
        set tx1 [expr {min($tx0 + $pitch, [$core xMax])}]
        set ty1 [expr {min($ty0 + $pitch, [$core yMax])}]
        set cx  [expr {($tx0 + $tx1) / 2}]
        set cy  [expr {($ty0 + $ty1) / 2}]

        # Candidate corners in the tile, nearest the centre first
        set candidates {}
        foreach y $row_ys {
            if {$y < $ty0 || $y + 2 * $row_height > $ty1} continue
            for {set x [expr {$tx0 - ($tx0 % $site_width)}]} {$x + $half_width <= $tx1} {incr x $step} {
                set distance [expr {hypot($x + $half_width / 2 - $cx, $y + $row_height - $cy)}]
                lappend candidates [list $distance $x $y]
            }
        }

        set found {}
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            set x1 [expr {$x + $half_width}]
            set y2 [expr {$y + $row_height}]
            set lower [spare_row_span $rows $y $x $x1]
            set upper [spare_row_span $rows $y2 $x $x1]
            if {$lower eq "" || $upper eq ""} continue
            if {[spare_is_blocked $blocked $x $y $x1 [expr {$y2 + $row_height}]]} continue
            set found [list $x $y $lower $upper]
            break
        }
        if {$found eq ""} continue
        lassign $found gx gy lower upper

        # Cells side by side, the first half in the lower row
        set group spare_${column}_${tier}
        set tie_net [odb::dbNet_create $block ${group}_low]
        set x $gx
        set y $gy
        set orient $lower
        foreach {suffix master} $group_cells {
            if {$x + [$master getWidth] > $gx + $half_width && $y == $gy} {
                set x $gx
                set y [expr {$gy + $row_height}]
                set orient $upper
            }
            set inst [odb::dbInst_create $block $master ${group}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal] || ($suffix eq "tie" && [$iterm isOutputSignal])} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            incr spare_count
        }
        $tie_net setDoNotTouch 1
        incr groups
    }
}

global_connect
puts "spare_cells: $groups groups, $spare_count cells, grid $::spare_pitch um"
