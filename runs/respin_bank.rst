Respin of the bank partition
============================

The partition change of the next stepping stops an entry from taking a
merge once its fill has started. It is made as a metal-only ECO on the
bank's routed database after its timing ECO, with spare gates that are
already placed, by ``make respin-bank`` (the section "Metal-only respin" of
the respin changes' README describes the stage). The change must stay
within 30 spare gates, leave every cell where it is and at its size, keep
the device, contact and M1 layers as they are, and meet timing at every
corner with the T3 loop still positive. This record gives its runs on three
bank layouts and the top change, with its attempts and the base that takes it.

Bank-28
-------

On bank-28 after its ECO the tap finder found the line wait at
``_30467_/Y``. Three of its merge-side pins took the wait with the new term,
and the fourth (``remap8167/B``), which also carries a resident-side term,
took it through the line match. The change used 15 gates (OAI22 x7, NOR2
x4, NAND2 x2, INV x2) and rerouted 51 nets without a router violation. The
T3 loop went from 147.2 ps to 132.3 ps, and the XOR of the 20 layers below
M2 was empty. A copy with one flop moved by 0.216 um failed it on 13 layers.

Its whole sign-off run (output ``l2c_bank_respin``) ended with 28 checks
passed and two failed::

    SIGNOFF FAIL l2c_bank_respin (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

The electrical check failed on the slew of the output ``next_miss_line[2]``
(0.764 ns at SS, at most 0.32), which the base had as well. The record check
fails on every run made without ``--record``, because ``runs/signoff.csv``
has no row for the configuration.

Bank-30
-------

On bank-30 after its ECO the same description found the taps again (line
wait at ``remap8868/Y``, five pins to move, one of them through the line
match), and the finder's draws found no register that differed from the
patched synthesis. Timing did not close: setup missed by 60.6 ps and the T3
loop by 19.7 ps at the slow corner. Two causes showed in the paths. The
flop ``pre_match[2]`` drives five loads with no buffer of its own, so the
direct tap took its clock-to-output delay to 172 ps. The pin behind the line
match was an AND5 at the head of the path to the T4 dirty mask, driven by
the OAI22 of the next spare group up with a slew of 102 ps. The finder of
bank-34 below makes the same choice on bank-30's netlist as on bank-34's,
but the bank-30 layout was not made again.

Bank-34
-------

Bank-34 (commits 49d0f90 and 45c4af5) was copied into ``build/h15`` and the
respin made with::

    make eco-rtl-bank_fill_no_merge eco-rtl-base eco-synth-bank-bank_fill_no_merge BUILD=build/h15 THREADS=4
    make respin-bank xor-bank test-xor-bank respin-test-bank test-respin-taps-bank BUILD=build/h15 THREADS=4
    make equivalence-respin-bank BUILD=build/h15 THREADS=4

The synthesis of bank-34 is the one of bank-30, and the finder of bank-28
made the same choice as there, with the same result::

    stage=6_1_fill wns_ps=-56.4 tns_ps=-525.2 hold_ps=8.0 loop_ps=-16.1 ... worst_setup_ps=-56.4

The paths showed why. In the base the line match arrives at 601 ps
(``remap8908/Y``), and the AND5 input (``remap11198/A``) is required by
614 ps, so no gate between them can meet it::

     1    6.5   99.9   39.7  653.3 ^ spare_6_oai22_0/Y (OAI22x1_ASAP7_75t_SL)
     3    6.7   81.5   79.4  732.7 ^ remap11198/Y (AND5x1_ASAP7_75t_SL)
     ...
                             -56.4   slack (VIOLATED)

The AND5 feeds three cells. The line match masks the AND5's term at two of
them further on (``_30556_`` and ``remap8909`` pass it only when no line
matches, and the AND4 ``remap8892`` is 0 whenever one does). Only the AO32
``remap8891`` reads it where a line may match. The finder now leaves a pin
on the old wait wherever a single net among the loads of its cell can take
the late output instead, and then gates the input of that cell with the
fewest cells from a register. It also takes a net only if it carries its
function in every draw, and among those it taps first the one whose loads
all move. On bank-34 this gives::

    respin taps: remap11198/A keeps its net, merge_go_matched moves past remap11198
    respin taps: remap8891/A3 takes merge_go_matched_0
    respin taps: line_wait_n is _30467_/Y (2 nets carry it)
    respin taps: line_match is remap4854/Y (3 nets carry it)

A first version gated ``remap8891/A1``, the AND5's own output. That met
setup but kept only 71.6 ps of the loop, because the inverter that it needs
sat 12 um from the AND5 in the next spare group down and added 55 ps. The
AO32's ``A3`` comes from an OR2 two cells from a register, so its inverter
is off every late path. On bank-28 the same finder keeps its first choice,
because five nets past ``remap8167`` would need the late output.

================================  ===========  ===========  ===========
Figure (stage report, SS)         Base         First run    Respin
================================  ===========  ===========  ===========
Spare gates                       none         15           16
Worst setup slack                 6.2 ps       -56.4 ps     6.0 ps
Total negative slack              0            -525.2 ps    0
Worst hold slack (FF)             7.9 ps       8.0 ps       8.0 ps
T3 loop slack                     152.0 ps     -16.1 ps     100.8 ps
Nets rerouted                     none         52           54
Router violations                 0            0            0
================================  ===========  ===========  ===========

The 16 gates are OAI22 x7, NOR2 x4, INV x3 and NAND2 x2, all SLVT, thirteen
in spare group 5 and three in group 6. The worst setup path is a
feedthrough output, as in the base. The loop's worst path now runs from
``pre_match[2]`` through the line match (``remap4854/Y``, 594 ps) and the
OAI22 (31.5 ps) into ``remap8891``. The direct tap on ``pre_match[2]``, which
still has no buffer, costs 14 ps of its clock-to-output delay.

The XOR of the 20 layers below M2 is empty, and the copy with one flop moved
by 0.216 um fails on 13 of them. The directed check passes on the respin
netlist and fails on the base's with ``CHECK FAIL: the entry took a merge
after its fill started (cycle 128)``. The tap search fails as it must on the
base's own netlist given as the patched one. The project's equivalence
script ends without a verdict (exit 2, 599 registers without a partner), as
on bank-28.

Sign-off on bank-34
...................

The configuration reads the base through ``base_results`` and the respin
through ``results``::

    signoff run signoff/l2c_bank_respin.toml -D build=build/h15 \
      -D results=build/h15/bank/results/asap7/l2c_bank/respin \
      -D base_results=build/b34/bank/results/asap7/l2c_bank/eco \
      -j 4 --out build/signoff/l2c_bank_respin_h15

The run took 33 minutes (a first attempt stopped when the build disk
filled up) and ended with 28 checks passed and two failed::

    SIGNOFF FAIL l2c_bank_respin (not signed off): 28 passed; failed: ir, record; not applicable: antenna, rebuilt, levels, faults

The ``ir`` check fails on the base's own VSS drop::

    fail drop/VSS: 0.42829 % (at most 0.4), 3 mV at sram_clock_buffer_6 (39.366, 235.44)

The base's whole run on bank-34 (output ``l2c_bank_b34``) fails it with the
same figure, and the change touches no supply net. The ``record`` check
fails because the run was made without ``--record``. The respin is
therefore not signed off, and both misses stay open. Every other check
passes, among them ``frozen`` (no cell added, removed, resized or moved),
``equiv``, ``rtl``, ``bench`` with the directed check, ``gatesim``, ``drc``
and ``electrical``, whose slew miss of bank-28 is gone in bank-34. Timing
closes at every corner (function mode, sign-off's own extraction).

==============  ==========  ==========  ==========  ==========
Corner          Setup base  Setup       Hold base   Hold
==============  ==========  ==========  ==========  ==========
SS              15.4 ps     16.8 ps     29.4 ps     30.8 ps
TT              84.2 ps     84.2 ps     20.1 ps     19.5 ps
FF              118.2 ps    118.2 ps    8.5 ps      8.7 ps
==============  ==========  ==========  ==========  ==========

Shift mode keeps at least 575 ps of setup and 8.7 ps of hold.

Bank-35
-------

Bank-35 is the partition that the base's sign-off now reads: bank-31 after
the ECO of 6085990, which moves leaf clock buffers off the ends of rows.
``make respin-bank`` on it (``BUILD=build/b35``), with the finder above,
used 16 spare gates and no flop, rerouted 54 nets with no router violation,
and left the T3 loop at 100.2 ps (153.1 ps in the base) with setup +2.4 ps
and hold +7.4 ps in the stage report. ``make xor-bank`` found the 20 layers
below M2 unchanged, ``make test-xor-bank`` failed on the moved-cell copy as
it must, and ``make respin-test-bank`` passed on the respin netlist and
failed on the base's.

Its whole sign-off run (``signoff run signoff/l2c_bank_respin.toml -j 4
--record``, output ``l2c_bank_respin_b35``) passed every check but the
static drop, which is the base's own (0.403% and 0.420% at
``clkbuf_3_0__f_clk``, the same as the base's run): frozen, equiv, rtl,
slack (setup +14.3 ps at SS, hold +7.1 ps at FF), electrical, clocks, drc,
the bench with the directed check and coverage among them.

Bank-39
-------

Bank-39 is the partition that the base's sign-off now reads (SIGNOFF PASS,
output ``l2c_bank``). Its synthesis is the one of bank-35, and its ECO ran
two rounds with some cells swapped to SLVT. ``make respin-bank`` on it
(``BUILD=build/b39``) first stopped at the tap search::

    respin taps: the patched netlist differs even with every load on merge_go_matched

With every pin of the line wait on the late output, 124 registers still
differed from the patched synthesis (the T4 valid data and mask, and the
table's ``fill_started``, ``filled``, ``present``, ``send`` and
``waiter_valid`` bits). Only
``_30467_/Y`` carried the line wait. In bank-35 a second copy, the AO21
``remap8868``, fed the AND5 ``remap11198``. In bank-39 placement repair
rebuilt that copy as the AOI21 ``remap6839``, whose net carries the wait's
complement into the NOR2 ``remap9367``, and put an inverter (``remap6852``)
in front of the OAI21 that replaced the AO32. The copy is already in the
placed netlist, so neither ECO round made it. The finder only looked for
nets equal to the wait, so the NOR2 kept reading the old one.

The finder now also takes the nets that carry a function's complement.
Their loads are checked with the late output inverted. The change has no
inverted output, so each such load must end with nothing or with the late
output on a single net past its cell, or the finder stops and names the pin.
A complement net whose cell reads a net that carries the wait (here the
inverter ``remap6852``) follows that load and is left out. On bank-35, which
has no complement copy, the finder writes the same tap file as before. On a
small netlist in which a buffer passes the complement into a flop it stops
as it must::

    respin taps: u8/A reads the complement of line_wait_n, and no single net past it can take merge_go_matched

On bank-39 it gives::

    respin taps: remap9367/A reads the complement of line_wait_n
    respin taps: remap9367/A keeps its net, merge_go_matched moves past remap9367
    respin taps: remap6852/A takes merge_go
    respin taps: remap6853/A takes merge_go_matched_0
    respin taps: line_wait_n is _30467_/Y (1 nets carry it)
    respin taps: line_match is rebuffer4722/Y (2 nets carry it)

The other three pins (``_30509_/A``, ``_30575_/C1`` and ``_30867_/C``) take
``merge_go`` as on bank-35. The respin was made with::

    make BUILD=build/b39 THREADS=4 respin-bank
    make BUILD=build/b39 THREADS=4 xor-bank test-xor-bank respin-test-bank equivalence-respin-bank
    make BUILD=build/b39 THREADS=4 test-respin-taps-bank

It used 16 spare gates (OAI22 x7, NOR2 x4, INV x3, NAND2 x2, all SLVT,
thirteen in spare group 5 and three in group 6) and no flop, and rerouted 54
nets with no router violation::

    stage=6_1_fill wns_ps=0.0 tns_ps=0.0 hold_ps=8.4 loop_ps=88.6 cells=35362 buffers=5124 cell_area_um2=6056.4 worst_setup_ps=6.6

================================  ===========  ===========  ===========  ===========
Figure (stage report, SS)         Bank-35      Bank-35      Bank-39      Bank-39
                                  base         respin       base         respin
================================  ===========  ===========  ===========  ===========
Spare gates                       none         16           none         16
Worst setup slack                 2.3 ps       2.4 ps       9.8 ps       6.6 ps
Total negative slack              0            0            0            0
Worst hold slack (FF)             7.3 ps       7.4 ps       8.3 ps       8.4 ps
T3 loop slack                     153.1 ps     100.2 ps     153.8 ps     88.6 ps
Nets rerouted                     none         54           none         54
Router violations                 0            0            0            0
================================  ===========  ===========  ===========  ===========

The loop keeps 11.6 ps less than on bank-35. Its worst path runs from
``u_wait_buffer.occupied[5]`` through the AOI21 copy and the NOR2 (571 ps),
then through the late output's inverter (58 ps) and OAI22 (67 ps) into
``remap6853``. The free OAI22 nearest the line match tap and ``remap6853``
(both near y = 200 um) is in group 6 (y = 213 um), while the inverter sits
in group 5 beside ``remap9367`` (y = 184 um), so it drives 31 um of wire.

The XOR of the 20 layers below M2 is empty, and the copy with one flop moved
by 0.216 um fails on 13 of them. The directed check passes on the respin
netlist and fails on the base's with ``CHECK FAIL: the entry took a merge
after its fill started (cycle 128)``. The tap search fails as it must on the
base's own netlist given as the patched one. The project's equivalence
script again ends without a verdict (exit 2, 599 registers without a
partner), as on bank-28 and bank-34, and sign-off's own ``equiv`` and
``rtl`` checks stand for it.

Sign-off on bank-39
...................

The whole run took 30 minutes::

    signoff run signoff/l2c_bank_respin.toml -D build=build/b39 \
      -D results=build/b39/bank/results/asap7/l2c_bank/respin \
      -D base_results=build/b39/bank/results/asap7/l2c_bank/eco --record -j 4

It signs the respin off::

    SIGNOFF PASS l2c_bank_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passes (no cell added, removed, resized or moved), as do
``equiv``, ``rtl``, ``gatesim``, ``drc``, ``electrical`` and the bench with
the directed check. The static drop is the base's (0.375% on VDD and 0.32%
on VSS). The run wrote its figures to ``runs/signoff.csv``, so ``record``
had nothing to compare. Timing in function mode, with sign-off's own
extraction:

==============  ==========  ==========  ==========  ==========
Corner          Setup base  Setup       Hold base   Hold
==============  ==========  ==========  ==========  ==========
SS              10.1 ps     10.7 ps     38.6 ps     39.3 ps
TT              76.7 ps     76.2 ps     20.7 ps     20.5 ps
FF              106.9 ps    107.1 ps    6.4 ps      6.8 ps
==============  ==========  ==========  ==========  ==========

Shift mode keeps 4.88 ns of setup and 6.8 ps of hold.

Top change
----------

The top change (CTRL bit 1, ATOMIC_ALONE) was tried four ways on the top of
release 1.0 and does not fit in 30 spare gates there. It fits on base 1.1
of the top, which keeps the atomic join terms as nets, in 16 gates and one
spare flop (top-45 and its respin).

Attempt 1, join nets (routed top of top-30). Synthesis merged the atomic
term into the join rule: a read and an atomic join on the same terms, so
no net carries ``is_atomic`` into a join, and the mask has to reach every
net that decides one. For the six pairs of leader and later head there are
19 such nets, with the repair copies and complements. With all 19 set to
their patched values, 170 registers (the crossbar lanes' data and byte
enables) still differed from the patched synthesis, because the lanes read
the grouping through further nets. A gate on each of the 19 nets, the
select of each port's atomic head and the CTRL bit's own logic already take
more than 30 gates before those registers are reached.

Attempt 2, membership bits (routed top of top-41, ``make respin-cut-top``,
script of 0f46cc9). An atomic that joins a group carries data and ends the
group's writes, so no head behind it joins; a masked atomic closes the
group instead, with the same effect on the heads behind it. The change is
therefore the same as masking each membership bit of a head above its
leader, ``member[first][port] & ~(atomic_alone & is_atomic[port])``, and
nothing else. The script draws register states and inputs (3 draws of
4,096), evaluates the routed top and the netlist synthesized from the
patched RTL, checks that the two agree at all 12,797 compare points with
the bit clear, and looks for the nets where the mask can go:

- 17 nets carry the six membership bits or their complements. Masked
  there, 459 compare points still differ, most of them lane registers of
  port 3, whose grouping the lanes read through terms that synthesis
  formed before the membership bit (an AO22 and an AO21 into lane 0's
  ``member_valid[3]``, for one).
- Six nets that take a mask of their own, and two more found in the fan-in
  of the last wrong nets (``net5852`` into lane 0's ``member_valid[3]``,
  ``_14240_``), put every point right. Nets that the rest already cover are
  then dropped: 10 nets remain, 5 of them without a complement in the
  base, so the cut takes 15 gates.
- The rest, counted from the nets that the base has: each port's keep (a
  NOR2 and a NAND2 from the flops' inverted outputs, 6), the register (an
  INV of the spare flop's output, an AOI22 for the store, a NOR2 for the
  reset and a BUF at ``ahb_hwdata[1]``, which has no net in the base, 4),
  and the read-back of both the held and the new value into bit 1 of the
  read data (7).
- That is 32 gates, and 36 with the four hold buffers that CTRL bit 0's
  path from ``ahb_hwdata[0]`` carries in top-41 (the port's minimum budget
  is zero). The search is greedy, so a smaller cut may exist; the fixed
  part alone takes 17 gates, 21 with the hold buffers.

Attempt 3, the atomic term kept (``make respin-cut-kept``, 0f46cc9). Base
and patched RTL were synthesized again with ``atomic_join`` kept as a net
(a ``keep`` attribute on a copy of the RTL, outside the frozen base). The
six terms then sit on six nets; masked there alone, every compare point
equals the patched netlist, with 9 gates at the cut. With the same fixed
part the change takes 26 gates, and 30 with the hold buffers: at the limit.
It would fit only on a new base built from that synthesis, which is not a
metal-only change of the delivered base, so it was not made.

Attempt 4, the least cut on the delivered top (``make respin-mincut-top``,
b25f602). The routed top of release 1.0 (top-44, which the rebuild repeats
cell for cell) was taken as it stands. The script carries the patched
values through the nets that the bit changes, takes as sources the nets
whose patched value no longer follows from their inputs (10 of them), and
finds the cut of least gate cost between those and the 651 changed compare
points by maximum flow, for each choice of shared gates (A, A & op[1] and
its keep and kill for each port). A net's cost counts each mask in the
spare types: one gate where the net's complement exists outside its own
fan-out, or where the mask goes on one input pin of the net's driver, and
one more for each inverter it needs. The exact cut takes 19 gates on 10
nets with 5 shared gates, 24 in all. The register takes 4 (the port, the
store select, the reset and the flop's D), and the read-back 4, through
the read path's own decode of the held and the address word, with the CTRL
address made from two nets of the address decode. With every gate in
place the script's draws show no compare point that differs from the
patched synthesis::

    mincut: least cut 19 gates on 10 nets, shared gates ['both2', 'both3', 'keep2', 'keep3', 'kill3'] (5), 24 gates; 0 points differ
    mincut: the change takes 32 gates (32 and 0 hold buffers) and one flop against 30; 0 points differ from the patched netlist

That is 32 gates before any hold buffer, so the delivered top cannot take
the change. Its hold was not measured there, since the count is over the
limit without it. The cut is dear because synthesis spread the atomic term
over ten nets of the join logic, seven of which have no complement outside
their own fan-out.

Base 1.1 (top-45)
.................

Base 1.1 of the top keeps the six atomic join terms as nets
(``(* keep *)`` on ``atomic_join`` in the coalescer, 7889a79). Its
function is unchanged, and the sign-off run's equiv and rtl checks prove its
netlist against the RTL. The spare groups within reach of the coalescer and
the AHB-Lite registers hold three gate sets instead of one. The routed top
missed setup by 4.0 ps at bank 1's acknowledgement credit, which comes
through bank 0's feedthroughs, with the far partitions' clock pins on
BUFx12f. A timing session on the routed database tried the RVT buffers
from BUFx12f down to BUFx3 at both far clock pins:

=============  ===========  ============  ==============
bank 1 clock   setup in     setup out     hold in (FF)
=============  ===========  ============  ==============
BUFx12f        -4.0 ps      +25.8 ps      +11.4 ps
BUFx8          +5.6 ps      +15.8 ps      +6.9 ps
BUFx4          +13.0 ps     +7.5 ps       +3.9 ps
BUFx3          +6.0 ps      +15.1 ps      +8.9 ps
=============  ===========  ============  ==============

BUFx3 was taken. After the ECO the flow's timer gives +5.7 ps of setup and
+8.1 ps of hold, with 46,894 cells and no router violation.

On top-45 the least cut takes the six join terms, with the masks on pins of
their loads, and one inverter for A. Masks of one signal by one kill are
one gate, so the cut needs 5 gates. The register needs 4, and the
read-back 7 (see below), 16 in all, with one spare flop::

    mincut: least cut 6 gates on 6 nets, shared gates ['alone'] (1), 7 gates; 0 points differ
    mincut: the read term masks group C of _41958_ (C1, C2)
    mincut: the change takes 16 gates (16 and 0 hold buffers) and one flop against 30; 0 points differ from the patched netlist

Two layouts of the change failed timing before this one, in the flow's
timer on the routed respin:

- The spare flop first went to the mean of all the new cells near it,
  40 um from the masks. Its output then reached the masks through 218 ps
  of clock-to-output and a 145 ps inverter, and the coalescer's slot gates
  missed setup by 143.2 ps. The change script now puts a new flop beside
  the gates that read it (``flow/scripts/respin_eco.tcl``), and the flop
  went into the group beside the masks.
- The read-back first replaced the read data's last inverter with an OAI22
  placed 17 um away, which added 30 ps to the late address decode and
  missed setup at ``hrdata[1]`` by 25.5 ps. The read term now masks the
  two inputs of the product gate that the group count selects, whose
  paths had 41 ps to spare, so the decode keeps its own path.

The hold of the new bit's write path was measured at FF on the routed
respin with no buffer, in the flow's timer. Every path from
``ahb_hwdata[1]`` keeps at least +34.0 ps (the worst ends at ``hrdata[1]``,
the spare flop's D keeps more), and ``hrdata[1]`` keeps +29.4 ps from any
start, so the change takes no hold buffer. It uses INV x5, NOR2 x3,
OAI22 x3, AOI22 x3 and NAND2 x2, and the SDFH spare ``spare_6_flop_1`` on
the clock leaf and scan chain it already had. It rerouted 51 nets with no
router violation, and the flow's timer gives the same worst slacks as the
base (+5.7 ps setup, +8.1 ps hold).

In the release 1.1 run (runs/release.rst) the respin top's sign-off run
passed equiv, rtl, frozen, slack and clocks, and failed coverage and
mutants on the directed check's ending in Verilator and drc on M4.W.3
markers that come from the respin partition's GDS. Both are open.

