Bank: clock tree, spares, routing and sign-off
==============================================

Runs ``bank-14`` to ``bank-17`` took the bank partition of RTL 2dfce27 (the
T4 way registered one-hot, decoded in T3) from placement to GDS with
``make final-bank``, wrote its abstract and timing views with
``make views-bank``, and ran the whole sign-off with ``make signoff-bank``
on ``bank-15`` to ``bank-17``. You can see the routed layout of ``bank-17``
in ``bank_routed.png``.

=================================  ==========  ==========  ==========  ==========
Figure                             bank-14     bank-15     bank-16     bank-17
=================================  ==========  ==========  ==========  ==========
Global route overflow              0           0           0           0
Router violations                  0           0           0           0
Setup slack, routed (slow)         +15.7 ps    +33.9 ps    +35.5 ps    +28.5 ps
Hold slack, routed                 -7.2 ps     +7.0 ps     +14.6 ps    +8.6 ps
T3 loop slack, routed              92.4 ps     150.1 ps    170.1 ps    174.1 ps
Port registers, most off the mean  \-          39.6 ps     11.0 ps     20.7 ps
Cells                              41,769      43,274      42,691      42,332
Buffers                            11,856      13,436      13,044      12,515
Cell area (um2)                    6,177       6,325       6,270       6,222
Utilization                        59.6%       60.4%       60.1%       59.8%
Spare share                        3.4%        3.4%        3.5%        3.5%
Farthest cell from a group (um)    33.0        22.6        22.3        22.0
Sign-off setup slack               \-          +46.1 ps    +43.4 ps    +33.5 ps
Sign-off hold slack                \-          +9.9 ps     +14.3 ps    +8.0 ps
Sign-off IR drop, worst rail       \-          0.665%      0.507%      0.32%
Sign-off checks failed             \-          4           1           1 (rows)
=================================  ==========  ==========  ==========  ==========

Sign-off
--------

The whole run of ``bank-16`` (``signoff run signoff/l2c_bank.toml -j 8
--record``, 23 minutes) passed 26 checks and failed only ``ir``::

    fail drop/VDD: 0.48943 % (at most 0.4), 3.43 mV at u_ages.u_macro (44.77, 127.152)
    fail drop/VSS: 0.50743 % (at most 0.4), 3.55 mV at u_sector_dirty.u_macro (44.77, 155.232)

The register files then got M5 straps of 0.216 um in place of 0.12 um. The
whole run of ``bank-17`` reads 0.32% (2.24 mV) of drop, and every check
passes on its figures::

    figures: cell_area_um2=6222 wire_length_um=3.636e+05 power_mw=66.216 period_ns=1 setup_slack_ns=0.033461 hold_slack_ns=0.007992

That run still ended in SIGNOFF FAIL, on ``ir`` alone, because the open
items held the rows of the 0.49% drop, under which nothing failed any more.
The rows were removed, and ``signoff run signoff/l2c_bank.toml --only ir``
then passed (2 of 2 items, SIGNOFF PARTIAL). The whole run was not repeated
after that. The run of
``bank-15`` also failed ``clocks``, ``electrical`` and ``record`` (no
``runs/signoff.csv`` yet), for the causes below. The project's open items
(``tb/pending``) hold the two floorplan targets that the bank misses.

The floorplan check (``make check-floorplan-bank`` on the final DEF) passes
the macros, pins, layers and chains, which all pass their data unchanged,
but fails two targets. Utilization is 59.8% against 54%, and the chains hold
1002 to 1028 flops against a spread of 2, because the 72 spare flops are
stitched into the chain that passes their group.

Clock tree
----------

The tree is built after the spare groups are added. The SRAM clock pins are
taken off the clock net before the tree, and clock wires are estimated on M5.
The tree's skew is bounded at 20 ps. After the tree, each SRAM is hung on the
branch of the register leaf nearest to it, through a buffer of that leaf's
own size beside the macro, so the macros are clocked with their registers.

Two ways of hanging the SRAMs failed first. The tag macros were put on
leaves behind clock gates, which would have stopped their clock with a
gate's enable, so the flow now follows each leaf back to the clock port and
takes only leaves without a gate. In ``bank-15`` each SRAM's two clock pins
sat on the register leaf itself. Sign-off then failed the clock slew::

    fail slew/func/TT: 90.762 ps (at most 60), u_fill_buffer.head_data[46]$_DFFE_PP_/CLK; 116 of 8099 pins over

The same leaf made the fill buffer's registers the latest port registers
(385.1 ps against a mean of 345.5). With the buffer on the branch, and the
tree aiming at 45 ps of slew, ``bank-16`` reads::

    CTS-0901  Latency 321.4 - 340.8 ps, skew 19.4 ps, largest slew at a register 44.8 ps
    slow: 2621 clock pins, mean 340.3 ps, 11.0 ps at most from the mean (limit 50.0)
    fast: 2621 clock pins, mean 186.1 ps, 10.2 ps at most from the mean (limit 50.0)

The last two lines come from ``make port-clock-bank``.

Hold
----

About 2,900 scan flops are stitched by location, and each link from QN to
the next SI is short. With 5% derates on 340 ps of latency, nearly every link
needs a hold buffer. In ``bank-14`` the repair after the tree stopped at its
limit of a fifth of the cells (RSZ-0508) with 9.7 ps of hold, and the routed
layout missed hold by 7.2 ps at the fast corner. The repair after the tree
now may add buffers up to 40% of the cells and aims at a 20 ps margin. In
``bank-16`` it inserted 9,640 hold buffers, and the repair after global
routing 1,026 more.

Routing
-------

The platform keeps a quarter of every layer out of the global route. With
that, 417 gcell edges overflowed by 419 tracks beside the tag macros, on two
kinds of edge. The fakeram's 523 pins lie on M4 along its west edge, and the
gcells there have no more M4 tracks than pins. The vertical wires from the
crossbar pins to the registers north of the tags share the 15 um of rows
beside the macros on M3 and M5. The router reported free tracks on every
edge, so the flow keeps the quarter on M2 and keeps nothing back on M3 to
M6. The global route then has no overflow, and detailed routing ends with no
violations after its optimization passes.

The T3 loop lost 95 ps between the tree and the route of ``bank-14``,
because the repair after global routing timed it against the clock alone.
The flow now holds the loop to its margin there too, as in placement.

Spares
------

Eleven groups stand up the partition, each centered in the rows west of the
macro column. ``bank-14`` left eight cells 30 to 33 um from a group, in the
strip under the tag macros, so the flow now adds a group wherever rows are
out of reach, which gives 18 groups. Each holds four scan flops on their
local clock leaf, stitched in pairs into the nearest chain so that the chain
keeps its polarity, and sets of NAND2, NOR2, INV, AOI22, OAI22, XOR2 and BUF
with inputs on tie cells. The groups beside the miss-status table use SLVT
gates. ``make check-spares-bank`` on the final DEF of ``bank-16``::

    Cells: 40675, 6270.0 um2; spares: 18 groups, 217.0 um2
    pass  spare share 3.46% of cell area (at least 3%)
    Farthest cell from a group: output696 at 22.3 um


Power grid
----------

Sign-off of ``bank-15`` read 0.64% of static drop against the partition's
0.4%, at the register files::

    fail drop/VDD: 0.63686 % (at most 0.4), 4.46 mV at u_ages.u_macro (44.77, 127.152)
    fail drop/VSS: 0.665 % (at most 0.4), 4.66 mV at u_sector_dirty.u_macro (44.77, 155.232)

The register files are 8.36 um wide and had three strap pairs each. They now
have their own macro grid with M5 straps at half the pitch (0.49% in
``bank-16``), and then nearly twice as wide (0.32% in ``bank-17``).

Ports
-----

``bank-15`` also failed ``electrical`` on four next-level inputs, whose port
buffers the repairs had taken out::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: next_fill_beat[2], next_fill_entry[0], next_fill_entry[1], next_fill_entry[2]

Before the tree the flow now puts a buffer on any data port that has no
buffer or inverter, and keeps every port cell from later repairs.

Views
-----

Each corner's view is written in a session of its own from the views' SDC,
which names no driving cell. The clock-to-output of ``next_miss_valid`` at
its first load reads 525.8, 370.3 and 284.1 ps in the slow, typical and fast
views of ``bank-15``. The views of ``bank-17`` time with +28.6, +226.6 and
+287.2 ps of setup and -5.0, +5.9 and +2.6 ps of hold at the slow, typical
and fast corners. These sessions give the ports no driving cell, so their
hold is not that of sign-off (+8.0 ps), and the top times the ports with its
own drivers.

Utilization is 60% against the 54% target, because hold buffers and repair
after the tree add 23 to 25% to the placed cell area (R12 estimated 8 to
24%).

Whole run of bank-17 with the open list cleaned
-----------------------------------------------

With the stale IR rows gone from ``tb/pending``, the whole run was repeated
on the same database (``make signoff-bank``, repository at 73e9fc0, RTL
2dfce27, 24 minutes). It gives SIGNOFF PASS at the partition's level::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  corners      11 of 11 items passed, 232 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  crossings    2 of 2 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 671 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  routing      6 of 6 items passed, 770 s
    PASS  exceptions   3 of 3 items passed, 890 s
    PASS  clocks       10 of 10 items passed, 891 s
    PASS  constrained  19 of 19 items passed, 891 s
    PASS  sdc          20 of 20 items passed, 895 s
    PASS  bench        4 of 4 items passed, 900 s
    PASS  macros       15 of 15 items passed, 954 s
    PASS  gatesim      2 of 2 items passed, 1213 s
    PASS  rtl          6 of 6 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  power        3 of 3 items passed, 1335 s
    PASS  mutants      2 of 2 items passed, 1386 s
    PASS  ir           2 of 2 items passed, 1439 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The open rows ``bank_utilization`` and ``bank_scan_chain_lengths`` are the
project's own checks, which the command does not judge, and stay open. The
top level has no such run yet, so the design is not signed off.

