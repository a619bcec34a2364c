# ===========================================================================
# ir_estimate.tcl : static drop of the placed top, before routing
# ===========================================================================

foreach lef $::env(IR_LEFS) { read_lef $lef }
foreach library $::env(IR_LIBS) { read_liberty $library }
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The SRAMs count as 4 mW each. The slices count as IR_SLICE_MW each until
# their own runs give a figure, and the top's cells take 20% input activity.
foreach inst [get_cells -filter "ref_name == cfe_slice"] {
    set_pdnsim_inst_power -inst [get_name $inst] -power [expr {$::env(IR_SLICE_MW) / 1000.0}]
}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.004
}
set_power_activity -input -activity 0.2
report_power

# ---------------------------------------------------------------------------
# Drop from the feed points
# ---------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC).$net.csv -voltage_file $::env(IR_VSRC).$net.voltage.csv
}
