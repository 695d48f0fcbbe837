# Top placement settings

# Estimate clock wires on M5, as the tree is routed there
set_wire_rc -clock -layer M5
