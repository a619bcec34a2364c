# ===========================================================================
# congestion.tcl : global route of the placed top
# ===========================================================================

read_db $::env(CONGESTION_DB)
source $::env(CONGESTION_RC)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# The route is kept even where it overflows, so that the report shows where.
global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $::env(CONGESTION_REPORT) -verbose
