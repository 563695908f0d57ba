# Bank miss-status loop margin in the timing ECO

# The ECO repairs against the clock, and its rebuffering left the loop at
# +114.8 ps in bank-48. Paths from registers into the miss-status table's
# registers get 150 ps less than the period here, so that the ECO keeps the
# loop's margin for the respin. Paths from the ports into the table keep the
# clock's budget, as in the reports and sign-off.
set_max_delay 850 -from [all_registers] -to [get_pins u_miss_table.*/D]
