# Top clock tree preparation

# Take the FIFO macros' clock pins off the clock net until the tree is
# built
source [file join [file dirname [info script]] sram_clock_off.tcl]

# Build the trunk to the partitions' pins and the root of the top's tree
source [file join [file dirname [info script]] top_clock_trunk.tcl]

# Time with the top's wire estimates, clock wires on M5
source [file join [file dirname [info script]] top_wire_rc.tcl]
