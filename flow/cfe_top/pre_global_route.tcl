# ===========================================================================
# pre_global_route.tcl : global-route reserves of the top level
# ===========================================================================

# The platform keeps 25% of every layer in reserve, and with that the
# mouths of the slices' col_data and fac_data pin rows overflowed by one
# or two tracks a gcell while the detailed router routed them clean. The
# reserve stays 25% on M2 and M3, which carry the cells' pin access, and is
# 15% above them, where the top has only through-routes and the pin rows of
# the slices and SRAMs. The placer keeps the platform's reserves, which it
# reads as congestion.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
