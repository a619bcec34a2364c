# ===========================================================================
# pdn.tcl : top-level supply grid joining the slices from M7
# ===========================================================================

source $::env(CFE_TOP_SLOTS)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid: rails, M5 and M6 over the top's rows, M7 over the whole die
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $cfe_m7_width -spacing $cfe_m7_spacing \
    -pitch $cfe_m7_pitch -offset $cfe_m7_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rules ask
# for, so the M6 to M7 arrays get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# Slices: their M6 straps meet the top's M7
# ---------------------------------------------------------------------------

define_pdn_grid -name slice -macro -cells cfe_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# SRAMs: M4 supply pins, joined by M5 straps over each macro
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
