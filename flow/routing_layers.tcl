# ==============================================================================
# routing_layers.tcl : global-route capacity per layer, ahead of global routing
# ==============================================================================

# With 0.25 on every layer, run 05's global route put 34% of M2 and 42% of M3
# to use, and 19% of M4, 17% of M5, 8% of M6 and 3% of M7. Run 04's detailed
# route, on the same settings, found 25,223 violations after its first pass,
# four fifths of them on M2 and M3 (end-of-line keep-outs, shorts and spacing
# beside the cells' pins), and took 2 h 17 min. Less global-route capacity on
# M2 and M3 leaves their tracks to pin access and lifts the longer wires to
# M4 to M7, which had room to spare. The placer is not given these figures:
# it keeps the flat adjustment of the floorplan, so that it does not spread
# the cells for capacity that only the router loses.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20
