# Partition routing resources

# The first detailed route left 13,900 violations after its first pass,
# mostly end-of-line keep-outs and shorts on M2 and spacing on M3, with the
# global route at 53% on M2, 58% on M3 and only 31% and 25% on M4 and M5.
# M2 and M3 keep fewer tracks for the global route, so that the detailed
# router finds room at the pins and the long wires move up. The floorplan
# stores the platform's adjustment, so these are set just before routing.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15

# connect the supplies of the cells added since the grid
global_connect
