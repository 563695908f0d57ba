# Top respin margin in the timing ECO

# The respin masks the coalescer's atomic join terms, which start at the
# slots' op registers, with spare gates: an OAI22 or AOI22, with an inverter
# where the term has no complement, and new loads on the terms' nets. In
# the respin of the new top that cost 55 to 100 ps on paths to the
# coalescer's leader and ingress 3's head-gate enable, which the base kept
# at +40 to +85 ps. Paths from the op registers get 60 ps less than the
# period in the ECO's last round, so that the base keeps that margin for
# the respin. The reports and sign-off keep the clock's budget.
set_max_delay 940 -from [get_cells -hierarchical {u_coalescer.g_slot*.op*}]
