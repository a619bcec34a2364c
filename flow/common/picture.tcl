# ===========================================================================
# picture.tcl : layout picture of a DEF
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cell outlines and macros show; rails, straps and pin shapes would cover
# them.
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 420 {*}$options $::env(PICTURE_PNG)
