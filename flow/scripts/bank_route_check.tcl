# Bank congestion check after global routing

# Stop before detailed routing while any gcell overflows, since the
# router would then leave shorts in the crowded rows beside the tag macros
source [file join [file dirname [info script]] congestion_check.tcl]

# Take the loop margin off, so that the stage's SDC holds the clock alone
unset_clock_uncertainty -setup [get_pins -hierarchical u_miss_table.*/CLK]
