# ============================================================================
# global_route.tcl - reserve of the top's routing layers
# ============================================================================

# The slices block M1 to M6, so every wire that passes over them, and the
# broadcast of the backlog to all four, runs on M7. M6 and M7 keep a smaller
# reserve than the lower layers, whose pins and vias the detailed router
# needs room for. Set here rather than at the floorplan, so that placement
# keeps the stock reserve.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
