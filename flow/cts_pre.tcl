# CLOCK WIRE ESTIMATE
# The platform prices clock wires at about 51 ohm/um, while the tree is routed on M4 and
# above. The estimate follows M5 (19 ohm/um), so the tree is not sized for a slow wire.
set_wire_rc -clock -layer M5
