# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M6, so M5 (19 ohm/um) is nearer.
set_wire_rc -clock -layer M5
