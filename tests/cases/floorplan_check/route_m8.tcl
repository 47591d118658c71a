# ==============================================================================
# route_m8.tcl                  Bad routing setting for the floorplan check
# ==============================================================================

# Signal routing up to M8, above the M7 limit; the floorplan check must fail
set_routing_layers -signal M2-M8
set_routing_layers -clock M4-M7
