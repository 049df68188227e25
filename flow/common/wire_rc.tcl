# Layer RC for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is built on
# M5 (19 ohm/um), so clock estimates use M5.
set_wire_rc -clock -layer M5
