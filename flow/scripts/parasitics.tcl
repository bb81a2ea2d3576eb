# Wire values: the platform's, with clock nets on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes 51 ohm/um for clock wires; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
