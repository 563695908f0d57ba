Respin: patched RTL synthesized and timed against the base
===========================================================

Both respin patches in ``eco/`` were applied to copies of the RTL of commit
9b4b610, and each level was synthesized from the base and the patched copy
with the bank flow's script and settings. The bank was then placed from both
netlists with its own flow (commit 5b78e97) through ``3_place``, and the top
with its settings of commit 11f0bb2, each in a folder of its own under
``build/eco/``. ``make eco`` repeats all of it, and a repeat of the bank's
placement on 4 and on 8 threads gave the same figures. An earlier form of the
partition patch was compared on the RTL of commit 2cb391b.

Cell deltas
-----------

A whole level is rebuilt by synthesis for any change, so its delta is mostly
restructuring elsewhere. Each changed module was therefore also synthesized
alone, which rebuilds little beyond the change.

=================================  ===========  ===========  ==========  ==============  ==============
Synthesis                          Base cells   Patched      Delta       Base area       Patched area
=================================  ===========  ===========  ==========  ==============  ==============
bank partition                     26,088       25,780       -308        8,724.3 um2     8,710.5 um2
miss-status table alone            8,959        8,973        +14         1,247.5 um2     1,250.7 um2
top, bank as a macro               25,396       25,427       +31         76,757.2 um2    76,759.0 um2
AHB-Lite slave alone               632          672          +40         85.4 um2        87.4 um2
coalescer alone                    2,809        2,804        -5          398.9 um2       399.3 um2
=================================  ===========  ===========  ==========  ==============  ==============

The miss-status table grows by 14 cells. The AHB-Lite slave gains its one
register and 2.1 um2, and synthesis rebuilt its read-data select from
smaller gates, hence the 40 cells. Mapped onto the spare types alone
(``make eco-spares``), the partition change takes 15 gates and the top
change 18 and a spare flop, both within the limit of 30::

    eco-spares bank_fill_no_merge: 15 INVx1_ASAP7_75t_SL x1 NAND2x1_ASAP7_75t_SL x2 NOR2x1_ASAP7_75t_SL x7 OAI22x1_ASAP7_75t_SL x5
    eco-spares port_atomic_alone: 18 INVx1_ASAP7_75t_SL x9 NAND2x1_ASAP7_75t_SL x8 OAI22x1_ASAP7_75t_SL x1

What the base lacks
-------------------

The base keeps ``fill_started`` in each entry and the merge decision as its
own gate group, but nothing selects the matched entry's ``fill_started``.
The partition patch adds that select (the OR over twelve entries of
``pre_match & fill_started``, most of its 15 gates). The base does carry the
state that the select needs, so no flop is added.

Bank
----

=======================================  ==========  ==============
Bank, slow corner                        Base        Patch
=======================================  ==========  ==============
Worst slack, synthesis                   -51.8 ps    -91.0 ps
T3 loop, synthesis, beyond the reserve   -51.8 ps    above -35.4 ps
T3 loop after global placement           57.0 ps     115.4 ps
T3 loop at ``3_place``                   205.4 ps    197.9 ps
Worst setup at ``3_place``               50.2 ps     50.2 ps
Hold at ``3_place``                      3.9 ps      2.1 ps
From ``pre_match`` at ``3_place``        54.1 ps     57.1 ps
From ``fill_started`` at ``3_place``     504.6 ps    279.4 ps
Cells at ``3_place``                     29,598      28,979
Buffers at ``3_place``                   1,512       1,501
Cell area at ``3_place``                 5,063 um2   5,020 um2
=======================================  ==========  ==============

Synthesis times the table's registers with 150 ps of extra margin, so its T3
figure is what is left beyond the reserve. It lists only the 20 worst paths,
and in the patched run none of them ends in the table, so the loop lies above
the last one listed. Its slacks use ideal clocks and wires by fan-out, before
any repair. The rows "From" give the worst path that starts at the twelve
registers named, which the new term reads.

After placement repair the patched loop keeps 197.9 ps, 7.5 ps less than the
base and 47.9 ps above the reserve. Its worst path is the join of a read,
which now also waits on the new term::

    Startpoint: u_miss_table.active[10]$_SDFF_PP0_
    Endpoint: u_miss_table.waiter_valid[9][1]$_SDFFE_PP0P_
            197.9   slack (MET)

In the patched synthesis the worst path ran from the reset input into the
wait buffer's insert registers, which the T3 margin does not cover, at
-91.0 ps before repair. Placement repair closed it, and the worst setup
slack after placement is the same 50.2 ps in both.

The new term's own worst path starts at ``fill_started`` and ends in a T4
command register. The worst path from ``pre_match`` is the line match into
the T4 age update, which the base has too::

    Startpoint: u_miss_table.fill_started[9]$_DFFE_PP_
    Endpoint: t4_dirty_mask[2]$_SDFF_PP0_
            279.4   slack (MET)

    Startpoint: u_miss_table.pre_match[7]$_SDFF_PP0_
    Endpoint: t4_new_ages[58]$_DFF_P_
             57.1   slack (MET)

The reserve is held on the paths into the table's registers, as the T3
margin file and the stage report define them, and the base keeps 205.4 ps
there. The same decision also ends in the T4 command registers and the wait
buffer, where the base placement leaves 54 ps from the line match and
synthesis gives no margin. How much of that the metal-only change takes
depends on where the base netlist's merge side meets its wait term, so it is
measured when the change is made on the routed base.

First form of the partition patch
---------------------------------

The first form of the patch (commit 06a5da9) gated the line match itself,
``merge_allowed = line_match_any & ~match_fill_started``, and read
``active`` in the select as well. The line match is the late signal of T3,
and the new gate sat on it. The merge side reads ``merge_allowed`` only after
the line match has chosen that side, so the final patch leaves the match out
and builds the term from registers alone. ``active`` is left out as well,
because an entry that matched in T2 is still active while the match in T3
holds. The three were compared on the RTL of commit 2cb391b and the outline
of commit aae0f7a (49.95 x 367.2 um).

=======================================  ==========  ==========  ==============
Bank on RTL 2cb391b, slow corner         Base        First form  Patch
=======================================  ==========  ==========  ==============
T3 loop, synthesis, beyond the reserve   -50.7 ps    -36.1 ps    above -26.1 ps
T3 loop after global placement           94.4 ps     59.6 ps     107.3 ps
T3 loop at ``3_place``                   210.5 ps    211.1 ps    213.5 ps
Worst setup at ``3_place``               53.4 ps     60.3 ps     49.8 ps
From ``pre_match`` at ``3_place``        82.9 ps     60.3 ps     83.1 ps
From ``fill_started`` at ``3_place``     511.3 ps    275.2 ps    216.8 ps
=======================================  ==========  ==========  ==============

The first form cost the paths from the line match 23 ps and the loop 35 ps
after global placement, which repair then won back. In its synthesis the
worst path ran into the wait buffer's insert registers at -65.9 ps. The same
base and first-form netlists, placed on the outline before aae0f7a
(49.95 x 349.92 um), gave 226.7 ps and 199.9 ps of T3 slack, so the figure
after repair moves with the floorplan as much as with the change.

Top
---

=======================================  ==========  ==========
Top, slow corner                         Base        Patch
=======================================  ==========  ==========
Worst slack, synthesis                   -158.8 ps   -180.7 ps
Worst setup at ``3_place``, from reset   8.5 ps      -168.0 ps
Worst setup at ``3_place``, other        73.4 ps     13.6 ps
Paths into ``hrdata``                    74.1 ps     -168.0 ps
Paths out of the heads' opcodes          105.3 ps    50.9 ps
Paths out of CTRL.COALESCE               124.8 ps    156.0 ps
Paths out of CTRL.ATOMIC_ALONE           none        123.9 ps
=======================================  ==========  ==========

Both top netlists read the same bank view, a provisional one written before
the outline of aae0f7a, since the build held no newer one. In synthesis the
worst path of both is the AHB-Lite read path into ``hrdata``, before repair.
The top's report times the reset apart, because it crosses the whole die in
one cycle.

The change's own paths, out of the new register and through the group rule
from the heads' opcodes, keep 123.9 ps and 50.9 ps. The patched top misses
by 168 ps from the reset input into ``hrdata``, a path that the change does
not reach::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_ahb.hrdata[4]$_SDFF_PP0_
     the reset trunk (four BUFx12f), then a NOR2x1p5 at 207 ps that
     synthesis shared between the bus reset and the read-data select
           -168.0   slack (VIOLATED)

In the base the paths into ``hrdata`` keep 74.1 ps. A metal-only change
keeps the base's read-data select and reset gating as they are, but the
base itself keeps only 8.5 ps from the reset, so the top change must be timed
on the routed base before it is taken.

Bench and checks
----------------

The project's bench of commit e91fe1c passed all 12 runs on every copy
(base, each patch, both patches), with a workload figure of 4.000 requests a
cycle on each. Its random runs over ten seeds (``make eco-regress``) passed
all 70 on the copy with both patches. The bench run ``ahb`` fails on the top
patch without its bench patch, as it must, because the bench reads back a
CTRL write of all ones::

    BENCH FAIL test ahb cycle 163: CTRL reserved bits: register 00 reads 00000003, expected 00000001

With the bench monitor in the patched table (``make eco-monitor``), the 12
bench runs and 70 seeded runs refused 37,504 merges after a fill had started,
from 24 in the workload to 3,581 in one traffic run, so the bench exercises
the change throughout. None of them met a stale T2 match with a started
fill, which is the case that leaving ``active`` out of the select would
misread.

The patched bank and top netlists were each proved equal to their patched
RTL, with ``scan_en`` held at 0 (``make eco-equivalence``).

Each directed check passes on its patched copy and fails on the base::

    CHECK FAIL: the entry took a merge after its fill started (cycle 128)
    CHECK FAIL: an atomic joined a group while CTRL.ATOMIC_ALONE was set (cycle 187)

Not checked
-----------

The metal-only changes themselves were not made: no spare cell was wired,
and neither change was routed, proved against its RTL on the routed
database or signed off. The patched netlists here were rebuilt and repaired
from the RTL, which a metal-only change cannot do. Neither level went
through its clock tree or routing here, and hold was looked at only in the
stage reports. The T3 margin file covers only the table's registers, while
the decision that the partition change extends also ends in the T4 command
registers and the wait buffer.
