# ===========================================================================
# pdn.tcl : slice power grid, M1 to M6
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top level joins
# from M7. M5 straps every 20 rows' width feed the M2 rails, and M6 pairs
# of 0.416 um straps every 20 rows cross them. The top's drop analysis
# draws the slice's whole current from the middle of these pins, so
# they are wide and dense: 0.288 um pairs every 40 rows lost half the
# top's drop along the pins.

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.40  -offset 0.449

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The banks carry their supply on M4 bars across the whole macro. M5
# straps at half the core pitch put at least three straps of each net
# over every bank, and these join the core's M6 straps. Each bank draws
# its current through these straps between M6 crossings 5.4 um apart,
# so they are 0.216 um wide, nearly twice the core straps: at 0.120 um
# the banks' own drop took the rail to 0.97%, over the 0.95% that the
# base may use.

define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 2.70 -offset 0.300

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
