Respin: patched RTL synthesized and timed against the base
===========================================================

Both respin patches in ``eco/`` were applied to copies of the RTL of commit
2cb391b, and each level was synthesized from the base and the patched copy
with the bank flow's script and settings, on 4 threads. The bank was then
placed from both netlists with its own flow through ``3_place``, on the
outline of commit aae0f7a (49.95 x 367.2 um), each in a folder under
``build/eco/place/``. ``make eco-synth eco-place eco-timing`` repeats all of
it. Placement gave the same figures on 4 and on 8 threads.

Cell deltas
-----------

A whole level is rebuilt by synthesis for any change, so its delta is mostly
restructuring elsewhere. Each changed module was therefore also synthesized
alone, which rebuilds little beyond the change.

=================================  ===========  ===========  ==========  ==============  ==============
Synthesis                          Base cells   Patched      Delta       Base area       Patched area
=================================  ===========  ===========  ==========  ==============  ==============
bank partition                     26,875       26,068       -807        8,755.0 um2     8,721.3 um2
miss-status table alone            8,959        8,973        +14         1,247.5 um2     1,250.7 um2
top, bank as a macro               25,490       25,454       -36         76,748.3 um2    76,769.7 um2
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

First form of the partition patch
---------------------------------

The first form of the patch (commit 06a5da9) gated the line match itself,
``merge_allowed = line_match_any & ~match_fill_started``, and read
``active`` in the select as well. The line match is the late signal of T3,
and the new gate sat on it. Placed, the paths from the line match's
registers (``pre_match``) into T4 lost 23 ps, and the T3 loop lost 35 ps
after global placement, which repair then won back. In its synthesis the
worst path ran into the wait buffer's insert registers, which the T3 margin
does not cover, at 66 ps past the clock.

The merge side reads ``merge_allowed`` only after the line match has chosen
that side, so the final patch leaves the match out and builds the term from
registers alone. It reaches the tail only through the OR with the wait of
the merge side. ``active`` is left out as well, because an entry that
matched in T2 is still active while the match in T3 holds.

=======================================  ==========  ==========  ==============
Bank, slow corner                        Base        First form  Patch
=======================================  ==========  ==========  ==============
T3 loop, synthesis, beyond the reserve   -50.7 ps    -36.1 ps    above -26.1 ps
T3 loop after global placement           94.4 ps     59.6 ps     107.3 ps
T3 loop at ``3_place``                   210.5 ps    211.1 ps    213.5 ps
Worst setup at ``3_place``               53.4 ps     60.3 ps     49.8 ps
Hold at ``3_place``                      1.4 ps      1.2 ps      1.0 ps
From ``pre_match`` at ``3_place``        82.9 ps     60.3 ps     83.1 ps
From ``fill_started`` at ``3_place``     511.3 ps    275.2 ps    216.8 ps
Cells at ``3_place``                     30,116      29,322      29,694
Buffers at ``3_place``                   1,500       1,591       1,687
Cell area at ``3_place``                 5,061 um2   5,036 um2   5,078 um2
=======================================  ==========  ==========  ==============

Synthesis times the table's registers with 150 ps of extra margin, so its T3
figure is what is left beyond the reserve. It lists only the 20 worst paths,
and in the patched run none of them ends in the table, so the loop lies above
the last one listed. Its slacks use ideal clocks and wires by fan-out, before
any repair. The rows "From" give the worst path that starts at the twelve
registers named, which the new term reads.

The T3 figure after repair moves with the floorplan as much as with the
change. The same base and first-form netlists, placed on the outline before
aae0f7a (49.95 x 349.92 um), gave 226.7 ps and 199.9 ps. The paths from
``pre_match`` are the ones that show the gate on the line match.

The worst T3 path of the patched bank is the service pick in T2, which the
patch does not touch::

    Startpoint: u_miss_table.g_entry[1].stored_beat[3][0]$_DFFE_PP_
    Endpoint: u_miss_table.service_pick[11]$_DFF_P_
            213.5   slack (MET)

The new term's own worst path starts at ``fill_started`` and ends in a T4
command register. The worst path from ``pre_match`` is the line match into
the T4 age update, which the base has too::

    Startpoint: u_miss_table.fill_started[7]$_DFFE_PP_
    Endpoint: t4_dirty_mask[3]$_SDFF_PP0_
            216.8   slack (MET)

    Startpoint: u_miss_table.pre_match[0]$_SDFF_PP0_
    Endpoint: t4_new_ages[54]$_DFF_P_
             83.1   slack (MET)

The reserve that the base keeps is held on the paths into the table's
registers, as the T3 margin file and the stage report define them, and the
base keeps 210.5 ps there. The line match also reaches the T4 command
registers and the wait buffer, and there the base placement leaves 83 ps,
under the 150 ps reserve. The final patch leaves those paths alone. How much
of them the metal-only change takes depends on where the base netlist's
merge side meets its wait term, so it is measured when the change is made on
the routed base.

Top
---

With the bank as a macro, the top's worst path in synthesis is the AHB-Lite
read path from the address port to ``hrdata``, at -108.9 ps in the base and
-240.6 ps in the patched netlist, by ideal clocks and before repair. The
patched netlist's worst bits (2, 4 and 5) are ones that the change leaves
alone. Synthesis built the address decode differently there, with an
inverter driving six loads behind a select of fan-out 25. Synthesis's own
layout estimate, which counts wires, the clock tree and port buffers, meets
the clock by 6 ps in the base and by 3 ps in the patched top.

Both top netlists were also placed with the top's settings of commit
1f25d7a, which repair setup inside detailed placement (``make
eco-place-top``, with ``ECO_TOP_FLOW_DIR`` at an export of that commit's
``flow/``). Both read the same bank view, a provisional one written before
the outline of aae0f7a, since the build held no newer one. The reset crosses
the whole die in one cycle and the top's report times it apart, so the table
gives it a row of its own.

=======================================  ==========  ==========
Top at ``3_place``, slow corner          Base        Patch
=======================================  ==========  ==========
Worst setup slack, from the reset        -96.4 ps    -27.3 ps
Worst setup slack, all other starts      42.0 ps     16.7 ps
Paths into ``hrdata``                    148.1 ps    73.9 ps
Paths out of the heads' opcodes          95.5 ps     93.7 ps
Paths out of CTRL.COALESCE               118.8 ps    142.7 ps
Paths out of CTRL.ATOMIC_ALONE           none        180.1 ps
=======================================  ==========  ==========

The change's own paths, out of the new register and through the group rule
from the heads' opcodes, keep more than 90 ps. The read-data path keeps
74 ps where the base keeps 148 ps, on the decode that synthesis rebuilt.
The patched top's worst path outside the reset ends at
``u_ahb.request_count[31]``, which the change does not reach. A metal-only
change leaves the base's decode as it is, so these two differences are
expected to go with the rebuild, but that is shown only by timing the change
on the routed base.

Bench and checks
----------------

The project's bench of commit 419f877 passed all 12 runs on every copy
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
stage reports.
