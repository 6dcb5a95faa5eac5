# Clock wire estimate for the tree builder
#
# The tree is routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), so its wires are
# estimated with M5's resistance and capacitance, not with the platform's
# clock average, which is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
