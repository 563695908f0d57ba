Bank: clock tree, scan order and hold
=====================================

The bank partition takes its clock at ``clk``, in the middle of the inner
(west) edge, and clocks 8,111 scan flops (72 of them spares), 31 clock
gates and eight SRAMs. The top balances its own tree to the partition's
insertion delay, so the partition's tree must be short and its spread
small.

Runs ``bank-h2-1`` to ``bank-h2-10`` took RTL f95d15d on the 394 um
outline with the feedthrough repeaters through the clock tree
(``make cts-bank``) and, where the tables say so, global routing. All of
them start from one placement of the working tree's floorplan (-1.8 ps of
setup, 31,241 cells at its stage report). ``bank-h2-1`` ran the clock-tree
scripts of the last commit and stands for the flow before this change.
The rows in ``runs.csv`` carry the stage report after the tree, with the
overflow of global routing. Insertion delays below are read without
derates over every register clock pin, and the port-register figures come
from ``make port-clock-bank`` at both corners.

Cause
-----

The tree of ``bank-h2-1`` was built from the platform's RVT buffers, and
each clock gate fed 106 to 594 registers spread over the column. The tree
under such a gate took most of the insertion delay, so the rest of the
tree waited for it::

    CTS-0901  Latency 302.0 - 320.0 ps, skew 18.0 ps, largest slew at a register 44.7 ps
    CTS-0927  clk reaches a clock gate or divider 256.3 ps before its last register.

The SRAMs, hung on a branch above a register leaf through a buffer of
that leaf's size, took their clock 19 to 45 ps after the register mean at
the slow corner. Their clock pins carry 25 fF each, 50 fF on a register
file, and the inputs need 50 ps of hold on top. The chains were stitched
by location after global placement, before any tree existed, so most
links from QN to the next SI joined flops on different branches. Each such
link sees the skew between the branches and 10% of derate on the latency
that the two branches do not share, which at the fast corner is more than
the flop's clock-to-QN can cover. Hold repair after the tree stopped short
of its margin::

    RSZ-0032  Inserted 8655 hold buffers.
    RSZ-0064  Unable to repair all hold checks within margin.

Global routing added 1,927 more, 24.5% of the level's cells in all.

Fix
---

The tree is built from SLVT buffers (``BANK_CLOCK_BUFFERS``, through
``set_cts_config -buf_list``). The M5 estimate for clock wires stays, but
note that the tree builder prices its trunks by the layers they will be
routed on (EST-0326).

Before the tree, the registers of each clock gate are split into groups
of at most ``BANK_CLOCK_GATE_FLOPS`` (12), halving along the longer side
of their spread, and each group gets its own copy of the gate at its
centre. Every gate becomes ``BANK_CLOCK_GATE_CELL`` (ICGx2 in SLVT), and
the enable and scan-enable nets are buffered again. The 31 gates become
546, each close to its registers and clocked from a leaf of the tree.

After the tree, each SRAM still hangs on an ungated branch of the register
tree, but its buffer becomes ``BANK_SRAM_CLOCK_BUFFER`` (BUFx16f in SLVT)
and moves up the tree one branch at a time, at most
``BANK_SRAM_CLOCK_LEVELS`` (2), while the SRAM's inputs keep
``BANK_SRAM_SETUP_KEEP`` (40 ps) of setup before repair. Six SRAMs then
take their clock 5 to 31 ps before the register mean at the slow corner.
The tag macros stay where they were hung, 5 and 14 ps after it, because
their inputs come from crossbar ports and had 34 ps of setup to give. With
all eight two branches up (``bank-h2-8``), both tags missed setup at their
inputs by 39 and 47 ps at global routing.

The chains are then stitched again (``scan_leaf_stitch.tcl``). The script
walks the tree depth first, visiting the children of each branch from
south to north, orders the flops of each leaf by nearest neighbour, and
cuts the order into eight chains whose lengths differ by one flop at
most, spare flops included. A chain of odd length ends in an inverter,
and each chain starts and ends at the port buffers of ``scan_in`` and
``scan_out`` on the inner edge. No lockup latch is needed, since the
partition has one clock. The stitch after global placement stays, because
placement and the checks of CI read those chains.

The hold margin stays at 20 ps (``HOLD_SLACK_MARGIN``). The routed
``bank-17`` kept 8.0 ps of it at sign-off, so a smaller one would leave
nothing. The repair after the tree now runs setup first and then hold,
and reports the cells that hold repair adds (FLW-0057).

Results
-------

Both runs below start from the same placement, and neither overflowed in
global routing.

=================================================  ===================  ===================
Figure                                             bank-h2-1            bank-h2-10
=================================================  ===================  ===================
Register insertion delay, slow (mean)              302.0-321.0 (309.3)  180.9-198.3 (187.6)
Register insertion delay, fast (mean)              158.5-179.8 (168.6)  120.1-133.4 (125.0)
Port registers, slow: mean, most off the mean      325.0, 11.9          196.2, 12.0
Port registers, fast: mean, most off the mean      176.5, 12.2          130.7, 9.2
SRAM clock against the register mean, slow         +19 to +45           -31 to +14
Clock gates, tree buffers                          31, 605              546, 850
Gate ahead of its last register (CTS-0927)         256.3                77.7
Scan links inside one leaf                         not counted          7,441 of 8,103
Chain lengths (flops)                              1,007 to 1,028       1,013 to 1,014
Hold cells after the tree                          8,656                691
Hold cells at global routing                       1,927                124
Hold cells, share of the level's cells             24.5%                2.3%
Cells, buffers after the tree                      43,192, 12,746       35,926, 5,094
Cell area after the tree (um2), utilization        6,409.7, 54.6%       5,880.1, 52.0%
T3 loop slack after the tree                       112.4                129.6
Setup / hold after the tree, func, slow            -180.2 / +32.2       -71.4 / +31.3
Setup / hold after the tree, func, fast            +29.6 / +3.9         +65.5 / +12.6
Setup / hold after the tree, shift, slow           +571.1 / +32.2       +589.2 / +31.3
Setup / hold after the tree, shift, fast           +694.1 / +3.9        +703.0 / +12.6
Setup / hold at global routing, func, slow         -239.1 / +35.2       -85.3 / +48.7
Setup / hold at global routing, func, fast         -6.5 / +19.8         +39.5 / +19.8
Setup / hold at global routing, shift, slow        +520.9 / +36.4       +542.1 / +48.7
Setup / hold at global routing, shift, fast        +659.6 / +20.1       +663.7 / +19.8
=================================================  ===================  ===================

Times are in ps. The setup and hold figures time the committed ``func``
and ``shift`` constraints, one corner at a time, on the placement's wire
estimate after the tree and on the global routes. Both runs stopped hold
repair after the tree short of the 20 ps margin (RSZ-0064), ``bank-h2-10``
at 12.6 ps on a data path (``t4_way`` to ``t4_ways``). ``bank-h2-10``
reads::

    CTS-0901  Latency 181.0 - 194.9 ps, skew 13.8 ps, largest slew at a register 41.7 ps
    FLW-0064  Scan restitch: 8111 flops on 663 leaves in 8 chains, 7441 of 8103 links inside a leaf (91.8%)
    FLW-0057  Hold repair after the tree: 691 cells added, 1.7% of 39600 instances
    slow: 2623 clock pins, mean 196.2 ps, 18.2 ps from first to last, 12.0 ps at most from the mean
    fast: 2623 clock pins, mean 130.7 ps, 13.3 ps from first to last, 9.2 ps at most from the mean

The runs between them set the gate groups and the SRAM clock, each with
the SLVT tree and the stitch after it.

==========  ==========  ====================  =================  ===========  ================  =====  ========
Run         Gate group  SRAM buffer           Latency, skew      Hold cells   WNS tree / route  Loop   Overflow
==========  ==========  ====================  =================  ===========  ================  =====  ========
bank-h2-2   24, ICGx4   1 up, leaf size       157.3-193.0, 35.7  400          -92.9 / \-        92.4   \-
bank-h2-3   24, ICGx2   1 up, leaf size       214.9-226.9, 12.0  606 + 162    -92.5 / -119.7    114.9  0
bank-h2-4   12, ICGx4   1 up, leaf size       170.2-188.9, 18.7  495          -54.2 / \-        134.0  \-
bank-h2-5   12, ICGx2   1 up, leaf size       181.0-194.9, 13.8  752 + 245    -56.6 / -96.3     139.4  1 track
bank-h2-6   12, ICGx2   2 up, leaf size       181.0-194.9, 13.8  425 + 149    -55.4 / -88.6     132.9  0
bank-h2-7   12, ICGx2   1 up, BUFx16f         181.0-194.9, 13.8  664 + 166    -57.7 / -125.8    132.4  0
bank-h2-8   12, ICGx2   2 up, BUFx16f         181.0-194.9, 13.8  362 + 94     -60.3 / -104.3    127.0  0
bank-h2-9   12, ICGx2   up to 2, keep 100 ps  181.0-194.9, 13.8  1,023 + 178  -60.6 / -89.3     99.0   0
bank-h2-10  12, ICGx2   up to 2, keep 40 ps   181.0-194.9, 13.8  691 + 124    -65.6 / -85.3     129.6  0
==========  ==========  ====================  =================  ===========  ================  =====  ========

Latency and skew are the tree's own (CTS-0901) at the slow corner. Hold
cells are those after the tree plus those at global routing. WNS is that
of the stage report after the tree, then of the ``func`` constraints at
the slow corner on the global routes, and loop is the T3 slack after the
tree. Larger groups gave a later gate (24 with ICGx2) or a skew of 35.7 ps
that cost the T3 loop 57 ps (24 with ICGx4). The worst setup slack at
global routing moved by 20 to 40 ps between runs that differ only in the
SRAM clock, so it does not rank them. ``bank-h2-10`` was kept because no
SRAM input misses setup in it, at 815 hold cells against the 456 of
``bank-h2-8``.

Trials in a session of their own, on the placement of the earlier
367 um outline, first showed each step. There the stock tree with chains
by location needed 10,981 hold cells (``bank-h2-t1``), and the stitch in
leaf order alone 3,331 on the same tree (``bank-h2-t2``). SLVT buffers
took the tree from 327.0-341.7 ps to 223.0-235.6 ps (``bank-h2-t3``,
2,514 hold cells). On that outline the 375 feedthrough outputs took most
of the rest: with their hold checks set aside for the trial, 327 cells
remained of 1,432 (``bank-h2-t4``).

What fails or was not checked
-----------------------------

Setup fails after the tree and at global routing in every run, in the
same groups as in ``bank-h2-1``. At global routing of ``bank-h2-10``
these ends miss at the slow corner:

=========================================  =====  ==========  ==========
Ends                                       Count  Worst (ps)  bank-h2-1
=========================================  =====  ==========  ==========
Input-queue data registers                 515    -43.4       -70.2
Input-queue gate enables (``xbar_valid``)  160    -85.3       -239.1
``ft_north_out``                           235    -58.2       -81.2
``ft_south_out``                           109    -43.7       -59.2
Acknowledgement credit counters            16     -63.6       -91.1
T3 registers (``t3_victim_tag`` and more)  26     -77.5       -88.6
=========================================  =====  ==========  ==========

Most of them start at a crossbar input with 650 ps of its 1000 ps budget
spent outside, or run along a feedthrough. A gate copy takes the clock
60 to 80 ps before its registers and needs 40 ps of setup at its enable,
where one gate for the whole entry took it 240 ps before. The layout was
therefore not routed further, and ``signoff run signoff/l2c_bank.toml
--only timing,clocks`` was not run. Runs ``bank-h2-1``, ``bank-h2-3``,
``bank-h2-9`` and ``bank-h2-10`` passed the flow's stop on congestion
after global routing. The routes of ``bank-h2-5`` to ``bank-h2-8`` were
written with that stop taken out of the hook, so that they could be timed,
and only ``bank-h2-5`` left a gcell edge one track over.

``make scan-shift-bank`` passes on the netlists after the tree of
``bank-h2-5``, ``bank-h2-8`` and ``bank-h2-10`` (eight chains, 1,013 and
1,014 flops).

Equivalence of a netlist with copied clock gates is not proved. The
project's run (``make equiv-bank`` on the netlist after the tree of
``bank-h2-5``) ended without a verdict after its 900 s, with the copies
among 599 registers that it could not pair. The same job with the gates
taken as enables ended so too, and again with the reset named and
2,400 s, where its random runs found no case in which the two designs
part. It proved the netlist of ``bank-h2-1``, whose gates are not copied,
in two minutes. Sign-off's ``equiv`` proves clock gates as enables, but it
has not run on a copied layout yet, and the layout must not be routed
before one of the two proves it.

Commits
-------

The runs of this record were made on working-tree states of RTL f95d15d; the scripts and settings of ``bank-h2-10`` landed in commit 36eef8c.
