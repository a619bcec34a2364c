# ===========================================================================
# pdn_vias.tcl : M4 landings of the banks' M4-M5 vias (after the grid)
# ===========================================================================

# The banks' M4 supply bars are 0.096 um tall, and the grid generator
# fills each crossing of a 0.216 um M5 strap with a bar by a two-row via
# whose M4 landing is exactly the bar's height. The banks' layouts carry
# no bars, so each landing stands alone in the GDS, and a 0.096 um M4
# shape breaks M4.W.3 of the design rules (an M4 width may not be an even
# multiple of the 0.024 um minimum). The two-row vias keep their cuts and
# take a vertical M4 enclosure of 0.005 um, so that the landing is
# 0.092 um tall and stays inside the bar. One-row vias (0.080 um landings)
# are left as they are.

set pdn_landing_rule  M5_M4widePWR0p864
set pdn_landing_enc   5
set pdn_landing_count 0

foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} { continue }
  set rule [$via getViaGenerateRule]
  if {$rule eq "NULL" || [$rule getName] ne $pdn_landing_rule} { continue }
  set params [$via getViaParams]
  if {[$params getNumCutRows] != 2} { continue }
  $params setYBottomEnclosure $pdn_landing_enc
  $via setViaParams $params
  incr pdn_landing_count
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height % 48 == 0} {
        error "pdn_vias.tcl: [$via getName] still has a $height nm M4 landing"
      }
      puts "pdn_vias.tcl: [$via getName] M4 landing [expr {[$box xMax] - [$box xMin]}] x $height nm"
    }
  }
}

if {$pdn_landing_count == 0} {
  error "pdn_vias.tcl: no two-row $pdn_landing_rule via found"
}
