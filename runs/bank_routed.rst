Bank: clock tree, spares, routing and views
===========================================

Run ``bank-13`` took the bank partition of RTL 2dfce27 (the T4 way registered
one-hot, decoded in T3) from placement to GDS with ``make final-bank``, wrote
its abstract and timing views with ``make views-bank``, and ran the whole
sign-off with ``make signoff-bank``. You can see the routed layout in
``bank_routed.png``.

Clock tree
----------

The tree is built after the spare groups are added. The SRAM clock pins are
taken off the clock net before the tree and hung on the nearest ungated
register leaf after it, so the macros are clocked with their registers.
Clock wires are estimated on M5, and the tree's skew is bounded at 20 ps.
The first try hung the tag macros on leaves behind clock gates, which would
have stopped their clock with a gate's enable. The flow now follows each leaf
back to the clock port and takes only leaves without a gate.

The tree builder's own figures and those of the port clock check
(``make port-clock-bank``) on the finished layout::

    CTS-0901  Latency 329.7 - 341.0 ps, skew 11.2 ps, largest slew at a register 37.7 ps
    slow: 2621 clock pins, mean 345.5 ps, 39.6 ps at most from the mean (limit 50.0)
    fast: 2621 clock pins, mean 185.0 ps, 26.3 ps at most from the mean (limit 50.0)

The latest port registers are the fill buffer's head data, which sit behind
a clock gate. Gated branches are balanced coarsely, so they set the skew.

Hold
----

About 2,900 scan flops are stitched by location, and each link from QN to the
next SI is short. With 5% derates on 340 ps of latency, nearly every link
needs a hold buffer. The stock repair stopped at its limit of a fifth of the
cells (RSZ-0508) with 9.7 ps of hold, and the routed layout then missed hold
by 7.2 ps at the fast corner, on links into the fill buffer's late branch.
The repair after the tree now may add buffers up to 40% of the cells and aims
at a 20 ps margin. It inserted 9,754 hold buffers, and the repair after global
routing 1,281 more.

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

===============================  ================  ==================
Figure                           first route       ``bank-13``
===============================  ================  ==================
Layer adjustment M3 to M6        5%                0%
Hold buffer limit, margin        20%, 15 ps        40%, 20 ps
Spare groups, share at routing   11, 3.4%          18, 3.4%
Farthest cell from a group       33.0 um           22.6 um
Global route overflow            0                 0
Router violations                0                 0
Setup slack, routed (slow)       +15.7 ps          +33.9 ps
Hold slack, routed               -7.2 ps           +7.0 ps
T3 loop slack, routed            92.4 ps           150.1 ps
Cells, buffers                   41,769, 11,856    43,274, 13,436
Cell area                        6,177 um2         6,325 um2
Utilization                      60%               60%
===============================  ================  ==================

The T3 loop lost 95 ps between the tree and the first route, because the
repair after global routing timed it against the clock alone. The flow now
holds the loop to its margin there too, as in placement. The routed loop has
150.1 ps of slack, just at the 150 ps that the respin needs.

Spares
------

Eleven groups stand up the partition, each centered in the rows west of the
macro column. The first route left eight cells 30 to 33 um from a group, in
the strip under the tag macros. The flow now adds a group wherever rows are
out of reach, which gives 18 groups. Each holds four scan flops on their local
clock leaf, stitched in pairs into the nearest chain so that the chain keeps
its polarity, and 22 sets of NAND2, NOR2, INV, AOI22, OAI22, XOR2 and BUF with
inputs on tie cells. The three groups beside the miss-status table use SLVT
gates. ``make check-spares-bank`` on the final DEF::

    Cells: 41258, 6324.6 um2; spares: 18 groups, 217.0 um2
    pass  spare share 3.43% of cell area (at least 3%)
    Farthest cell from a group: hold16362 at 22.6 um

Note that the spare flops make some chains four or eight flops longer than
others.

Views
-----

Each corner's view is written in a session of its own from the views' SDC,
which names no driving cell. The clock-to-output of ``next_miss_valid`` reads
525.8, 370.3 and 284.1 ps at its first load in the slow, typical and fast
views. Utilization is 60% against the 54% target, because hold buffers and
repair after the tree add 25% to the placed cell area (R12 estimated 8 to
24%).
