Respin: patched RTL synthesized and timed against the base
===========================================================

Both respin patches in ``eco/`` were applied to copies of the frozen RTL
(commit 9d12d99), and each level was synthesized from the base and the
patched copy with the project's script and settings. The bank was then
placed from both netlists with its own flow through ``3_place``, and the top
with its own flow and repair settings, each in a folder of its own under
``build/h4/eco/``. The figures below come from these commands, on 4 threads::

    make eco-rtl eco-test eco-test-unpatched eco-bench eco-regress BUILD=build/h4 THREADS=4
    make eco-monitor test-eco-monitor eco-spares test-eco-spares BUILD=build/h4 THREADS=4
    make eco-synth eco-equivalence eco-place eco-place-top eco-timing test-eco-timing \
      BUILD=build/h4 THREADS=4 ECO_BANK_VIEW=build/top/bank_abstract/l2c_bank_slow.lib \
      ECO_TOP_FLOW_DIR=$PWD/build/h4/flow_3ffddc0/flow

The last line points the top's placement at a copy of ``flow/`` from commit
3ffddc0 (``git archive 3ffddc0 flow``), for the reason given under "Not
checked". The bank was placed with the same flow. A second run of the whole
chain, ``make eco`` with the same settings, took 14 minutes and gave the same
figures.

The top patch on the frozen RTL
-------------------------------

The top patch was written before the coalescer learnt to mark a head that no
group took (commit 93b2105). On the frozen RTL ``make eco-rtl`` stopped at
the copy ``port_atomic_alone``::

    1 out of 3 hunks FAILED -- saving rejects to file rtl/port/l2c_coalescer.sv.rej

Only the comment above the join rule had changed. The mask itself, one more
input on the gate that forms ``atomic_join``, applied at an offset, as did the
hunks of the AHB-Lite slave and the top. The patch was made again from the
frozen files with the same logic, and its comment now says that the atomic is
marked and leads a group of its own. The bench patch applied 158 lines down
and was made again at its place. The bank patch applied as it stood.

Since 93b2105 the membership of a group also sets the mark and the next
leader, so the masked term now reaches the ``leader`` registers. Those paths
were added to the top's path report (``eco/eco_top_paths.tcl``).

The directed check of the top change still released ``rst_n`` and offered
a STATUS read on the next edge. Since the reset rework (commit da34c94) the
block follows ``rst_n`` four cycles late, and an address phase before the
fifth edge is lost. The check now holds ``rst_n`` low for the minimum five
cycles and keeps the bus idle for four more, then checks that STATUS reads 1.
It also offers a read on port 2 behind the atomic, which must give three
groups with the bit set and two with it clear, so that the mark's part in the
change is covered. The base gives two with the bit set::

    CHECK FAIL: 2 groups for a read, an atomic and a read with CTRL.ATOMIC_ALONE set, 3 expected (cycle 254)

The top's placement
-------------------

The first placement of the tops missed by far, because ``eco.mk`` gave the
top's flow the layout program's plain settings, not the top's repair
settings. Repair after detailed placement then kept none of its changes::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    base:    final ... -264.433 ps  166 failing ends
    patched: final ... -295.254 ps  115 failing ends

``eco.mk`` now passes the top's settings, as the project's top flow does,
and copies every corner of the bank's views, since the top's flow reads the
fast and typical views too (STA-1000 on ``l2c_bank_fast.lib`` before). The
views are those that the bank's placement writes for the top, as in the
project's own top flow, and the top was synthesized again against them.

=========================================  ==========  ==========  ==========  ==========
Top at ``3_place``                         Base        Patched     Base        Patched
                                           plain       plain       top's       top's
=========================================  ==========  ==========  ==========  ==========
Worst setup slack                          -187.2 ps   -234.9 ps   111.6 ps    89.8 ps
Paths out of the heads' opcodes            -141.4 ps   -226.7 ps   177.5 ps    140.8 ps
Paths out of CTRL.ATOMIC_ALONE             none        -188.4 ps   none        197.8 ps
=========================================  ==========  ==========  ==========  ==========

The first two columns read the bank's abstract views, the last two the
views from its placement.

Cell deltas
-----------

A whole level is rebuilt by synthesis for any change, so its delta is mostly
restructuring elsewhere. Each changed module was therefore also synthesized
alone, which rebuilds little beyond the change.

=================================  ===========  ===========  ==========  ==============  ==============
Synthesis, RTL 9d12d99             Base cells   Patched      Delta       Base area       Patched area
=================================  ===========  ===========  ==========  ==============  ==============
bank partition                     26,088       25,780       -308        8,724.3 um2     8,710.5 um2
miss-status table alone            8,959        8,973        +14         1,247.5 um2     1,250.7 um2
top, bank as a macro               25,528       25,806       +278        45,324.9 um2    45,356.2 um2
AHB-Lite slave alone               631          655          +24         85.7 um2        86.7 um2
coalescer alone                    2,819        2,843        +24         402.2 um2       403.2 um2
=================================  ===========  ===========  ==========  ==============  ==============

The bank's figures are those of RTL 9b4b610, whose bank the freeze kept.
The AHB-Lite slave gains its one register and 1.0 um2. Mapped onto the spare
types alone (``make eco-spares``), the partition change takes 15 gates and
the top change 18 and a spare flop, both within the limit of 30::

    eco-spares bank_fill_no_merge: 15 INVx1_ASAP7_75t_SL x1 NAND2x1_ASAP7_75t_SL x2 NOR2x1_ASAP7_75t_SL x7 OAI22x1_ASAP7_75t_SL x5
    eco-spares port_atomic_alone: 18 INVx1_ASAP7_75t_SL x9 NAND2x1_ASAP7_75t_SL x8 OAI22x1_ASAP7_75t_SL x1

The partition patch adds the select of the matched entry's ``fill_started``
(the OR over twelve entries of ``pre_match & fill_started``, most of its 15
gates). The base carries the state that the select needs, so no flop is
added.

Bank
----

=======================================  ============  ==============
Bank, slow corner, RTL 9d12d99           Base          Patch
=======================================  ============  ==============
Worst slack, synthesis                   -51.8 ps      -91.0 ps
T3 loop, synthesis, beyond the reserve   -51.8 ps      above -35.4 ps
T3 loop after global placement           89.1 ps       99.3 ps
T3 loop at ``3_place``                   205.4 ps      192.8 ps
Worst setup at ``3_place``               44.7 ps       49.1 ps
Hold at ``3_place``                      2.0 ps        4.0 ps
From ``pre_match`` at ``3_place``        52.2 ps       59.5 ps
From ``fill_started`` at ``3_place``     500.9 ps      289.2 ps
Cells at ``3_place``                     29,647        29,044
Buffers at ``3_place``                   1,577         1,476
Cell area at ``3_place``                 5,091.8 um2   5,026.7 um2
=======================================  ============  ==============

Synthesis times the table's registers with 150 ps of extra margin, so its T3
figure is what is left beyond the reserve. It lists only the 20 worst paths,
and in the patched run none of them ends in the table, so the loop lies above
the last one listed. Its slacks use ideal clocks and wires by fan-out, before
any repair. The rows "From" give the worst path that starts at the twelve
registers named, which the new term reads.

After placement repair the patched loop keeps 192.8 ps, 12.6 ps less than
the base and 42.8 ps above the reserve. On RTL 9b4b610 the same patch kept
197.9 ps against the base's 205.4 ps. The patched loop's worst path now runs
between two entries' sector-send flags::

    Startpoint: u_miss_table.send[1][2]$_SDFF_PP0_
    Endpoint: u_miss_table.send[10][3]$_SDFF_PP0_
            192.8   slack (MET)

The new term's own worst path starts at ``fill_started`` and ends in a T4
command register. The worst path from ``pre_match`` is the line match into
the T4 age update, which the base has too::

    Startpoint: u_miss_table.fill_started[8]$_DFFE_PP_
    Endpoint: t4_dirty_mask[2]$_SDFF_PP0_
            289.2   slack (MET)

    Startpoint: u_miss_table.pre_match[5]$_SDFF_PP0_
    Endpoint: t4_new_ages[30]$_DFF_P_
             59.5   slack (MET)

The reserve is held on the paths into the table's registers, as the T3
margin file and the stage report define them. The same decision also ends
in the T4 command registers and the wait buffer, where the base placement
leaves 52 ps from the line match and synthesis gives no margin. How much of
that the metal-only change takes depends on where the base netlist's merge
side meets its wait term, so it is measured when the change is made on the
routed base.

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
Top, slow corner, RTL 9d12d99            Base        Patch
=======================================  ==========  ==========
Worst slack, synthesis                   -229.6 ps   -133.0 ps
Worst setup at ``3_place``               111.6 ps    89.8 ps
Reset paths at ``3_place``               203.2 ps    185.0 ps
Hold at ``3_place``                      -8.8 ps     -7.0 ps
Paths into ``hrdata``                    111.6 ps    89.8 ps
Paths out of the heads' opcodes          177.5 ps    140.8 ps
Paths into the ``leader`` registers      188.6 ps    168.2 ps
Paths out of CTRL.COALESCE               237.1 ps    219.7 ps
Paths out of CTRL.ATOMIC_ALONE           none        197.8 ps
Cells at ``3_place``                     29,522      30,073
=======================================  ==========  ==========

In synthesis the worst path of both is the AHB-Lite read path from
``ahb_haddr`` into ``hrdata``, before repair. After placement repair every
path meets in both tops. The worst path of the patched top is the same read
path, now 21.8 ps closer to the clock than in the base. The change's own
paths keep 140.8 ps through the group rule and 168.2 ps into the leaders.
Out of the new register the worst path runs through the group rule and the
pop into an ingress FIFO's read pointer::

    Startpoint: u_ahb.atomic_alone$_DFF_P_
    Endpoint: g_ingress[3].u_ingress.read_pointer[5]$_DFF_P_
        65.2   65.2 ^ u_ahb.atomic_alone$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        ...
        62.3  738.7 v _36220_/Y (AO33x2_ASAP7_75t_R)
            197.8   slack (MET)

The hold figures are those before the clock tree, with ideal clocks.

Bench and checks
----------------

The project's bench of commit 9d12d99 passed all 12 runs on every copy
(base, each patch, both patches), with a workload figure of 4.000 requests a
cycle on each. Its random runs over ten seeds (``make eco-regress``) passed
all 70 on the copy with both patches.

With the bench monitor in the patched table (``make eco-monitor``), the 12
bench runs and 70 seeded runs refused 37,403 merges after a fill had
started, and none of them met a stale T2 match with a started fill, which is
the case that leaving ``active`` out of the select would misread.
``make test-eco-monitor`` caught the select with ``active`` the wrong way::

    ERROR: .../monitor_fault/rtl/bank/l2c_bank_miss_table.sv:306: monitor: a stale T2 match with its fill started under a line match

The patched bank and top netlists were each proved equal to their patched
RTL, with ``scan_en`` held at 0 (``make eco-equivalence``). Each directed
check passes on its patched copy and fails on the base::

    CHECK FAIL: the entry took a merge after its fill started (cycle 128)
    CHECK FAIL: an atomic joined a group while CTRL.ATOMIC_ALONE was set (cycle 184)

``test-eco-spares`` and ``test-eco-timing`` failed as they must on a gate
limit of 10 and a reserve of 1000 ps.

Not checked
-----------

The top's flow of commit 6637af5 stops in its macro placement on both
netlists, when it steps the east partitions west a track after
``place_macro`` has locked them::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance u_bank2

The top figures therefore come from the flow of commit 3ffddc0, and were not
repeated with the newer flow. The metal-only changes themselves were not
made. No spare cell was wired, and neither change was routed, proved against
its RTL on the routed database or signed off. The patched netlists here were
rebuilt and repaired from the RTL, which a metal-only change cannot do.
Neither level went through its clock tree or routing here, and hold was
looked at only in the stage reports. The T3 margin file covers only the
table's registers, while the decision that the partition change extends
also ends in the T4 command registers and the wait buffer.
