# ===========================================================================
# export.tcl : DEF and netlist of a saved stage
# ===========================================================================

# Other tools read neither the layout tool's database nor each other's,
# so each stage that others check is passed on as DEF and Verilog.

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)
