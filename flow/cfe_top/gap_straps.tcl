# ===========================================================================
# gap_straps.tcl : gap straps trimmed to the slices (after the grid)
# ===========================================================================

# The grid lays the narrow gap straps over the whole die, so that they
# join the slices' M6 pins as the core straps do. Here each is cut back
# to the span of its arrays over one slice, and the rest of it, with its
# arrays, goes: the south strip, the west column, the channels and the
# north margin keep the M7 tracks that release 1.0 left to signals.

source $::env(CFE_TOP_SLOTS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[$block getTech] findLayer M7]
set gap_width [expr {round([lindex $cfe_gap_m7 0] * $dbu)}]

# ---------------------------------------------------------------------------
# Slice outlines
# ---------------------------------------------------------------------------

set ::slice_boxes {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_slice$index] getBBox]
  lappend ::slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc slice_of {x_low x_high} {
  foreach box $::slice_boxes {
    lassign $box x0 y0 x1 y1
    if {$x_low >= $x0 && $x_high <= $x1} { return $box }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Trim, net by net
# ---------------------------------------------------------------------------

set kept_total 0
set removed_total 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Gap straps by column, and every via whose centre lies in a column
  set columns [dict create]
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} { continue }
    if {[$sbox xMax] - [$sbox xMin] != $gap_width} { continue }
    dict lappend columns [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $sbox
  }
  if {[dict size $columns] == 0} {
    error "gap_straps.tcl: no $gap_width nm M7 gap strap on $net_name"
  }
  set vias [dict create]
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} { continue }
    set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    if {[dict exists $columns $centre]} { dict lappend vias $centre $sbox }
  }

  set pin_boxes {}
  dict for {centre straps} $columns {
    set half [expr {$gap_width / 2}]
    set slice [slice_of [expr {$centre - $half}] [expr {$centre + $half}]]
    set column_vias [expr {[dict exists $vias $centre] ? [dict get $vias $centre] : {}}]

    set low  {}
    set high {}
    foreach via $column_vias {
      set inside 0
      if {$slice ne {}} {
        lassign $slice x0 y0 x1 y1
        set inside [expr {[$via yMin] >= $y0 && [$via yMax] <= $y1}]
      }
      if {$inside} {
        if {$low eq {} || [$via yMin] < $low} { set low [$via yMin] }
        if {$high eq {} || [$via yMax] > $high} { set high [$via yMax] }
      } else {
        odb::dbSBox_destroy $via
      }
    }
    foreach strap $straps { odb::dbSBox_destroy $strap }

    if {$low eq {}} {
      incr removed_total
      continue
    }
    odb::dbSBox_create $swire $m7 [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE
    lappend pin_boxes [list [expr {$centre - $half}] $low [expr {$centre + $half}] $high]
    incr kept_total
  }

  # Pins: the trimmed gap straps take the place of the whole ones
  set bterm [$block findBTerm $net_name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [$box xMax] - [$box xMin] == $gap_width} { continue }
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  }
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $bpin $m7 $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
}

puts "gap_straps.tcl: $kept_total gap straps kept over the slices, $removed_total removed"
if {$kept_total == 0} {
  error "gap_straps.tcl: no gap strap kept over a slice"
}
