# Top wire estimates

# Estimate vertical signal wires on M7 and horizontal ones on M4. A vertical
# wire that crosses a partition can only run on M7, and on the short ones
# the resistance hardly counts.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
