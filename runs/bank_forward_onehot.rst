Bank: one-hot way at T4
=======================

Run ``bank-13`` placed the RTL of commit 2dfce27. T3 decodes the way of the
entry into a one-hot, which is registered beside ``t4_way`` as ``t4_ways``
(16 bits) and ``t4_half_ways`` (the way within its tag half, 8 bits). T5
keeps the one-hot (``t5_ways``) in place of the binary way. The state rows
forwarded into T2, the written slot of the forwarded tag half and the ways
taken at T4 are selected by these bits, so no decode is left between the T4
registers and the hit decision. Synthesis gave 26,088 cells with 8,027
registers, 36 more than before.

Cause
-----

In ``bank-10`` the worst path after the global route ran from the binary way
through its decode and the repair buffers of its fan-out into the forwarding
select and the tag compare::

    Startpoint: t4_way[0]$_DFF_P_
    Endpoint: t3_hit_data$_DFF_P_
         9   17.9   40.4   92.9 v rebuffer4293/Y (BUFx3_ASAP7_75t_SL)
         2   13.7   63.7  156.6 v _28772_/Y (OR3x2_ASAP7_75t_SL)
         9   21.7   57.6  214.1 ^ rebuffer2149/Y (INVx3_ASAP7_75t_SL)
        11   12.1   62.5  276.6 v rebuffer4347/Y (INVx2_ASAP7_75t_SL)
         4   12.5   87.5  364.1 ^ _28780_/Y (OAI22x1_ASAP7_75t_L)
         1   24.3   91.7  586.1 v _32168_/Y (OR5x2_ASAP7_75t_SL)
                          -55.3   slack (VIOLATED)

In ``bank-13`` the same class starts at a one-hot register and meets the
clock on routed wires::

    Startpoint: t4_half_ways[2]$_DFF_P_
    Endpoint: t3_hit_data$_DFF_P_
                            5.0   slack (MET)

Results
-------

The flow is deterministic for a given netlist. A new placement of the RTL
before this change (commit 2cb391b) gave the figures of ``bank-10`` to the tenth of a picosecond,
so that column is the baseline. The path classes are the worst path from
each group of start registers into the T2 hit registers (``t3_hit_*`` and
``t3_tag_hit``), timed with placement wires and again on the wires of the
route estimate.

=====================================  ==========  ==========
Figure (3_place, slow)                 bank-10     bank-13
=====================================  ==========  ==========
Cells (taps not counted)               30,116      29,598
Buffers                                1,500       1,512
Cell area                              5,061 um2   5,063 um2
Utilization                            53.5%       53.5%
Worst setup slack                      53.4 ps     50.2 ps
T3 loop worst slack                    210.5 ps    205.4 ps
Hold slack, ideal clocks               1.4 ps      3.9 ps
Global route overflow (tracks)         290         594
Setup slack after global route         -55.3 ps    -35.1 ps
From the T4 way registers, placed      65.8 ps     84.9 ps
From the T4 way registers, routed      -55.3 ps    5.0 ps
From ``t4_tag``, ``t4_tag_half``       -32.6 ps    -7.0 ps
From the forwarding selects            -42.3 ps    9.0 ps
From the tag arrays                    40.9 ps     41.1 ps
From ``t2_line``                       2.2 ps      25.9 ps
Age array into ``t3_victim_*``         -7.9 ps     -35.1 ps
=====================================  ==========  ==========

The rows below the route overflow are slacks after the global route unless
marked placed. The forwarding selects are ``t4_same_set``,
``t4_line_miss``, the T4 state masks and the T5 registers.

The worst path after the route is now the age array through the victim
select into ``t3_victim_tag``, which the change does not touch. It lost 27
ps in this placement, most of it on two repair stages of the select that
drive 23 and 25 fF. The placed worst slack (a wait-buffer pick into
``held_ways``) and the T3 loop (the wait buffer into the miss table's waiter
flags) are 3.2 and 5.1 ps below ``bank-10``, also on untouched paths and
well within the 24 ps that a new draw of the netlist can move the loop
(``bank_place_repair.rst``).
So the placed figures hold the stage target, but neither is strictly
above the baseline. The overflow doubled to 594 tracks, inside the range of
290 to 668 that earlier placements of the same outline showed.

The forwarded tag itself (``t4_tag[0]`` through the slot select, the row
select, the compare and the hit select, 15 cells) still misses the routed
clock by 7.0 ps. The repair after the clock tree has to take that back.

Forms not kept
--------------

Two further forms moved the tag compare as well. Both passed the bank's
directed random test on seeds 1 to 10, and neither was committed.

In the first, T2 compared the written tag and each slot of the held half
with ``t2_tag`` and selected the hit after the compare. The T4 registers
then reached the hit through one comparator, but ``t2_tag`` drove 25
comparators in place of 16 and became the worst routed path.

In the second, T3 compared the tag that T4 will write and each slot of the
half that T4 will forward with T1's tag, and registered the nine hits. T2's
hits are only captured for a request or a fill, and T1 has loaded either
into T2 in the cycle before, so the registered hits are those that T2 would
compute. A temporary assertion confirmed this on about 500 forwarded
requests for each of three seeds. Every forwarded class then met the clock
after the route (the way registers by 49.5 ps, the selects by 2.1 ps, and
``t4_tag`` no longer reached the hit registers), but the overflow rose to four
times that of ``bank-10``, as it did for the first form. In both forms the
array rows feed the compare and the victim's row select as separate cones.

=====================================  ==========  ===============  ==============
Figure (3_place, slow)                 bank-13     Compare in T2    Early compare
=====================================  ==========  ===============  ==============
Cell area                              5,063 um2   5,058 um2        5,141 um2
Worst setup slack                      50.2 ps     58.2 ps          51.3 ps
T3 loop worst slack                    205.4 ps    201.0 ps         192.9 ps
Hold slack, ideal clocks               3.9 ps      -0.2 ps          1.3 ps
Global route overflow (tracks)         594         1,163            1,234
Setup slack after global route         -35.1 ps    -50.2 ps         -25.3 ps
Worst routed path starts at            age array   ``t2_line``      tag arrays
=====================================  ==========  ===============  ==============

The early compare costs 80 um2, which puts the utilization at 54.4%, over
the 54% target, and it takes 17.6 ps off the T3 loop against ``bank-10``.
The one-hot form keeps the area and leaves the smaller loss.

Checks
------

For commit 2dfce27, the bench passes 12 of 12 runs, the bank's directed
random test passes on seeds 1 to 10, the partition sign-off passes its
design and bench steps, and the placed netlist is equivalent to the RTL
(``make equiv-bank BANK_EQ_STAGE=3_place``). A temporary assertion
confirmed that ``t4_ways``, ``t4_half_ways`` and ``t5_ways`` equal the
decode of the binary way on every cycle of seeds 1 to 3 (about 34,000
cycles each).

The bank's test does not see every fault in the new registers. On seed 1 it
failed with ``t4_half_ways`` built from the low half alone, but it passed
with the high half of ``t4_ways`` cleared and with ``t5_ways`` held at zero.
The forwarding of the valid and dirty rows rests on the assertion run and on
equivalence, not on the test.

Unchecked are the clock tree, the detailed route and the repair after the
clock tree, so the -7.0 ps of the forwarded tag and the -35.1 ps of the
victim path are estimates on global-route wires.
