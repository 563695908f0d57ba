# Top wire estimates

# Estimate vertical signal wires on M7 and horizontal ones on M4. A vertical
# wire that crosses a partition can only run on M7, and on the short ones
# the resistance hardly counts.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M7}

# Estimate clock wires on M5, where the trunk and branches are routed,
# instead of the platform's mean clock wire, nearly three times as resistive
set_wire_rc -clock -layer M5
