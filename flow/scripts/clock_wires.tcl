# =============================================================================
# clock_wires.tcl : Clock wire estimate on the clock layers
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20. The tree builder and repair then see skew and
# hold misses that the routed tree does not have.
set_wire_rc -clock -layer M5
