# Top respin in spare gates

# port_atomic_alone_mincut.py finds the change by function in the routed
# netlist and checks it against the netlist synthesized from the patched
# RTL: respin_gates holds the masks of the atomic join terms, the register
# CTRL.ATOMIC_ALONE in a spare flop and its read-back into bit 1 of the read
# data, respin_loads the base pins that move onto their outputs.

# Refuse a change above the respin's limit
set gate_limit 30
if { [llength $respin_gates] / 3 > $gate_limit } {
  utl::error FLW 130 "Respin: the change takes [expr {[llength $respin_gates] / 3}] gates, above $gate_limit."
}

# The buffer of the register's output back to its next state sits beside
# the register, so that the register drives only short wires
if { [lsearch -exact $respin_gates alone_back] >= 0 } {
  lappend respin_beside alone_back atomic_alone
}
