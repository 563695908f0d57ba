Top: south-edge pins, long scan-enable wires and displaced clock buffers
========================================================================

Run ``top-24`` took the top on the bank views of ``bank-27`` to a routed
layout. Its global route needed ``ROUTE_WITH_OVERFLOW=1``, the router left
14 violations on M6 along the south edge, and setup missed by 86.2 ps at SS.
The runs below start from its netlist and floorplan and change only the
top's pins, long wires and clock tree. Each was judged after the clock tree
and routed once it stood, with ``make final-top BUILD=build/h11
TOP_THREADS=6 THREADS=6 ROUTE_WITH_OVERFLOW=1`` (global route alone with
``make grt-top``). The setup and hold figures come from the stage report of
the routed layout (``5_route_top_summary.txt``, placement wire estimates),
the last line of the table from the final report on extracted wires.

Router violations on the south edge
-----------------------------------

All 14 violations sat where two neighbouring pins on M7 both dropped to M5
at the edge::

    7 at ( 23.51 0.06 ) - ( 23.93 0.10 ): more nets than tracks
    4 at ( 2.00 0.06 ) - ( 2.10 0.10 ): more nets than tracks
    3 at ( 77.65 0.06 ) - ( 77.69 0.10 ): more nets than tracks

Such a drop runs through a stub on the lowest M6 track (y 0.080 um). The
minimum area of M6 makes each stub at least 0.068 um long, and two stub
ends need the 0.05 um end-of-line keep-out between them, which the default
pin distance of two M7 tracks (0.128 um) leaves only when the stubs point
apart. The pins now stand three tracks apart (0.144 um on M5, 0.192 um on
M7). At that distance a 128-bit bus found no run on one layer within its
stretch of the edge, so the network ports' buses are no longer grouped, and
each network port has 24 um of the edge instead of 22.

Setup
-----

The scan enable of the far partitions was the worst path in ``top-24``.
The scan stitch gives the spare flops of the spine their own enable
buffer, which global placement pulled down to the ``scan_en`` pin. The
long-wire step then took that net for a short one, because all its loads
stood at one tap, and left 600 um of wire to the router behind one buffer::

    6  105.1   31.1   32.3  649.8 v cross_buf1369/Y (BUFx16f_ASAP7_75t_SL)
             1117.3  370.2 1020.0 v u_bank3/scan_en (l2c_bank)

A net without free logic whose loads all stand two or more taps from its
driver now gets a trunk up the spine, like the wide nets. Four more enable
nets took trunks in ``top-25``, and ``scan_en`` left the list of misses.

After that the clock reached the ack queues' counters with 166 ps of slew
at SS, and the FIFO gates with up to 273 ps. The tree builder had left 116
of its 154 buffers in the spine above the south region and beside the near
partitions, up to 187 um from their registers, because the regions keep out
every cell without a group. Its buffers now move to the middle of their
loads, leaves first, before they join the regions. Crossbar credit, AHB-Lite
read data and the near banks' resets then met setup.

============================================  ==========  ==========
path at SS (stage report)                     top-24      top-27
============================================  ==========  ==========
scan enable of far bank 3 (ps)                -86.2       +67.5
ack credit of far bank 1 (ps)                 -63.2       -44.8
crossbar credit count (ps)                    -30.9       +31.6
AHB-Lite read data (ps)                       -23.0       +22.2
reset of near bank 2 (ps)                     -19.0       +22.6
============================================  ==========  ==========

Hold
----

Each hold buffer was sorted by the register or port that starts its chain
and by the first cell after the chain, and a sample of each class was timed
at FF. In ``top-27`` about 12,100 of the 16,943 lie on paths whose minimum
budget is zero: 3,433 from ``net*_req_*`` into the ingress registers, 6,444
from ``next*_fill_*`` into the next-level slices, 1,952 into the
``array*_cmd_*`` outputs and 299 from ``scan_en``. The next class started
at the ingress registers (5,420 buffers in ``top-26``), and five in six of
its chains ended at the FIFO macros' write data. The FIFO clock buffers
that hang the macros on the register tree had been legalized into the
spine too, up to 100 um from their macros, so that at FF the write clock
came 140 ps after the registers that write it, on top of the macros' 50 ps
hold::

    316.5 ^ g_ingress[1].u_ingress.port_data[98]$_DFF_P_/CLK
    455.8 ^ g_ingress[1].u_ingress.u_data_high_fifo.u_macro/wclk

Each FIFO clock buffer now joins the region beside its macro as soon as it
is placed. The write clock then comes at 392.5 ps, and the class fell to
3,780 buffers.

Runs
----

``top-25`` has the new pin distance and the enable trunks, ``top-26`` the
tree buffers at their loads as well, and ``top-27`` the FIFO clock buffers
in their region. The global route of ``top-27`` ends without overflow, so
it no longer needs ``ROUTE_WITH_OVERFLOW=1``. The overflow of the earlier
runs was a single track into a partition's scan pin on its inner edge
(``u_bank0/scan_out[2]`` in ``top-25``).

====================================  =========  =========  =========  =========
figure                                top-24     top-25     top-26     top-27
====================================  =========  =========  =========  =========
global route overflow (gcells)        1          2          1          0
router violations                     14         0          0          0
worst setup at SS (ps)                -86.2      -90.8      -47.6      -44.8
total negative slack at SS (ps)       -588.1     -486.8     -196.1     -205.8
worst hold (ps)                       2.3        1.7        7.2        5.4
cells                                 47,706     48,519     48,107     46,395
hold buffers                          18,496     19,092     18,645     16,943
hold buffers, share of cells          38.8%      39.4%      38.8%      36.5%
cell area (um2)                       6,849.6    6,916.1    6,869.5    6,675.2
slew limit misses (stage report)      244        382        403        382
worst setup at SS, extracted (ps)     n/a        -82.1      -33.0      -40.9
====================================  =========  =========  =========  =========

Open
----

- The far banks' ack credits miss by up to 44.8 ps at SS. The credit logic
  of a far west bank stands at x 92 um, among the logic of the east
  column's credits, and drives 80 um of wire to the near bank's
  ``ft_north_in[234]`` at x 13 um, which the near bank's feedthrough then
  adds 368 ps to. The counters launch at 560 ps against 318 ps at the
  partition's clock pin.
- On extracted wires the reset of near bank 2 misses by 40.9 ps in
  ``top-27``. Its path from the reset stage in the south region to the
  partition pin has two unrepeated wires (133 ps and 51 ps), with the
  repair's buffers bunched between them.
- Hold buffers remain 36.5% of the cells against the aim of 10%. The zero
  minimum budgets of the ports account for most of them. The FIFO write
  clock still comes about 76 ps after the gated ingress registers at FF,
  because the FIFO clock buffers hang on the register root, which the
  balance delays against the gate root.
- Slew limit misses rose from 244 to 382, most on the enable pins of the
  copied clock gates (``u_lane_gate``, ``u_head_gate``, ``u_tail_gate``,
  up to 482 ps), and on ``next_miss_line[2]`` of every partition (640 ps).
  Neither was examined.
- No sign-off run was made on top-25 to top-27.

top-28 and top-29
-----------------

``top-28`` is the flow of 3a6d3fd on the bank after its ECO (``bank-28``),
built with ``make final-top BUILD=build/t28 TOP_THREADS=8 THREADS=8
ROUTE_WITH_OVERFLOW=1`` and the bank's ECO GDS. Its global route left 2
gcells over (x 50 to 70 um, y 260 to 300 um, in the spine), and the detailed
route left no violation. A sign-off run of the layout checks alone
(``signoff run signoff/l2c_port.toml --only placement,grid,routing,
parasitics,lvs,ir,corners,slack,clocks,electrical,goals,structure,equiv``)
reads::

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.15682 ns (at least 0), g_bank_link[0].u_bank_reset.reset_n$_DFF_P_/QN
             to u_bank0/rst_n; 9 of 19090 endpoints miss, by 0.4315 ns in all
    OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 477 pins over; worst hold8278/A 0.7583 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.383 % (at most 1.6), 16.7 mV at g_ingress[2].u_ingress.u_data_low_fifo.u_macro
        fail drop/VSS: 3.581 % (at most 1.6), 25.1 mV at g_ingress[0].u_ingress.u_data_low_fifo.u_macro

Routing, LVS and parasitics pass, apart from their stale pending rows, and
hold passes at every corner. The worst setup path is the reset of a near
bank: its last reset stage stands in the south region, about 200 um from the
partition's ``rst_n`` pin at the middle of its inner edge, while the
partition's budget counts on a register within about 20 um. The far banks'
stages stand in the middle channel, at the same distance.

``top-29`` put each partition's last reset stage in a small region of the
spine beside its ``rst_n`` pin. Placement then met setup (0.0 ps, against
-137.2 ps for ``top-28``) and the tree stage read -41.2 ps, but the global
route overflowed 51 tracks at the top of the south region (x 46 to 72 um,
y 78 to 90 um) and stopped. ``top-30`` is the same layout routed on past that
overflow (``-allow_congestion`` to the global route, with the route going on
as the congestion check allows): the detailed route left no violation, and
setup after routing came to -41.2 ps in the flow's report, against -68.4 ps
for ``top-28``. The flow keeps the reset regions and routes on.

==================================  =========  ==========  =========
figure                              top-28     top-29      top-30
==================================  =========  ==========  =========
setup after placement (ps)          -137.2     0.0         0.0
setup after the tree (ps)           -84.6      -41.2       -41.2
setup after routing, flow (ps)      -68.4      not routed  -41.2
setup, sign-off (ps)                -156.8     \-          see below
global route overflow               2 gcells   51 tracks   51 tracks
router violations                   0          \-          0
hold buffers, share of cells        37.1%      38.7%       38.7%
==================================  =========  ==========  =========

The whole sign-off run of ``top-30`` (``signoff run signoff/l2c_port.toml
-j 8 --record``, 47.6 minutes) ends::

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.039108 ns (at least 0), g_ack[3].u_ack_queue.count[13]$_DFF_P_/QN
             to u_bank3/ack_credit[3]; 14 of 19090 endpoints miss
    OPEN  clocks       7 of 10 items passed
        fail port_skew/func/SS/clk: 0.051127 ns (at most 0.05), u_array2.bank_evict_done$_DFF_P_/CLK
        fail slew/func/TT: 109.41 ps (at most 60), spare_12_flop_0/CLK; 140 of 8149 pins over
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.386 % (at most 1.6), 16.7 mV at g_ingress[2].u_ingress.u_data_low_fifo.u_macro
        fail drop/VSS: 3.5864 % (at most 1.6), 25.1 mV at g_ingress[0].u_ingress.u_data_low_fifo.u_macro
    OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 3057 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    SIGNOFF FAIL l2c_port (not signed off): 23 passed; failed: levels; open: ir, drc, slack, clocks, electrical

Routing, LVS, parasitics, equivalence, the bench, coverage, mutants and
corners pass, and hold passes with the partitions' timing views. The levels
check failed only on the open-item row that the earlier bank report had
called for, which is now removed.


top-31 to top-37: slew at the copied clock gates, strip room, pins and the grid
-------------------------------------------------------------------------------

The sign-off run of ``top-30`` counted 451 pins over the 0.32 ns slew limit.
Sorted by the net that drives them, 213 sat on four local scan-enable nets,
each a BUFx4 with 48 to 78 loads, and 127 on the enables of copied clock
gates: one net reached up to 20 copies along 170 um of a strip, from the
partition's ``array_cmd_valid`` pin or from an INVx2 in the south region.
The scan-enable nets had grown past their 32 flops because every copy of a
gate joins the scan enable of the gate it copies. The rest were the
partitions' ``next_miss_line[2]`` and ``[32]`` pins, whose port buffers
stood up to 210 um from the pin inside the partition, and long reset and
scan-enable nets. Clock slew at TT was 110 to 129 ps on the strips' leaves,
where a BUFx4 drove 16 clock-gate copies.

Each attempt below ran from ``top-30``'s placement (``top-34`` on from the
floorplan) with ``make final-top TOP_THREADS=8 THREADS=8``. Figures from
the stage reports are on placement wire estimates.

- ``top-30`` with a timing and slew ECO on its routed database. Before the
  ECO the routed top read -37.6 ps at SS and -21.1 ps of hold at FF in the
  flow's extraction. ``repair_design`` resized 1,467 cells and added 2,698
  buffers, and setup fell to -863.3 ps: the enable of the array command
  gates became a chain of about 50 buffers along the strip::

      u_bank0/array_cmd_valid (l2c_bank)            756.70
      rebuffer81100/Y (BUFx12f_ASAP7_75t_SL)        789.39
      ... 40 more buffers ...
      load_slew80510/Y (BUFx12f_ASAP7_75t_SL)      1785.97

- ``top-31`` ran ``repair_design`` after the tree instead, with 8 sinks on a
  strip leaf and ICGx3 copies. The tree stage fell to 60 limit misses
  (377 in ``top-30``), but the global route overflowed 591 tracks and the
  router left 12 shorts on M6 across the partitions. Repair had placed
  buffers of strip nets in the spine.
- ``top-32`` dropped that repair and gives every four copies of a gate a
  buffer for their enable and scan enable (264 buffers). The tree stage read
  +1.3 ps and 58 misses with no overflow, but the detailed route did not
  converge (about 20 violations left at its tenth pass, stopped): the repair
  after the tree had put buffers of the east copies' pin nets in the spine
  (``rebuffer22519`` at x 63.6 um for ``u_bank2/array_cmd_data[65]`` at
  x 116.9 um), and their wires crossed the partitions on M6.
- ``top-33`` moves each new repair cell to the middle of its pins (328
  moved). The tree stage read -30.0 ps, and the route again oscillated at
  19 violations: the legalizer put the moved cells back into the spine,
  because the 3.024 um strips had no free sites left.
- ``top-34`` widened the strips to 3.888 um. The route left 6 violations,
  all at ``u_bank0``'s clock pin, which lay on the track of a top M6 VSS
  strap that ended 0.104 um from it.
- ``top-35`` ran on ``bank-31``, whose clock pin stands clear of every M6
  strap. It left 2 violations at another inner-edge pin of a far copy, on
  the same kind of strap end. Its routed layout read -2.9 ps at SS in the
  flow's extraction. With ``repair_design`` the ECO again lost 736.6 ps on
  the same enable chain; without it the ECO ended at +2.5 ps.
- ``top-36`` stops the die's grid 0.6 um short of the partitions' long
  edges and the rows 0.648 um short of every macro. The route was clean.
  14 slew misses remained, on the resets of the north region and the far
  reset stages (0.47 ns over 400 um behind one BUFx24) and on the scan
  enable of the near partitions (0.38 ns).
- ``top-37`` gives each short crossing net a repeater in the spine for its
  loads more than 200 um from the driver (4 repeaters). The stage report
  has no slew miss left.

The grid of the IR study (``runs/top_ir_grid.rst``) was in place from
``top-35`` on.

==================================  ========  ========  ========  ========  ========  ========
figure                              top-30    top-32    top-34    top-35    top-36    top-37
==================================  ========  ========  ========  ========  ========  ========
setup after the tree (ps)           -41.2     +1.3      -23.7     -13.0     -10.1     -4.7
hold after the tree (ps)            3.5       10.0      9.2       4.1       6.5       9.2
slew and load misses (stage)        377       58        34        16        14        0
global route overflow               51        0         0         0         0         0
router violations                   0         stopped   6         2         0         0
hold buffers                        18,622    14,614    16,022    14,253    15,764    15,203
cells                               48,163    46,630    45,868    44,376    45,963    45,519
==================================  ========  ========  ========  ========  ========  ========

On ``top-35`` the own scripts read a clock slew of at most 39.8 ps at TT
(no pin over 60 ps, against 140 in ``top-30``) and port register skew of
43.4 ps at SS and 33.2 ps at FF from the mean (``make port-clock-top``).

The sign-off run of ``top-37`` (stopped after 34 minutes, when the disk
filled) still read a clock slew of 72.4 ps at TT on 27 of 8,149 register
clock pins, behind the copies of ``g_ingress[3].u_ingress.u_port_gate``
(12 registers on an ICGx3) and ``u_coalescer.g_slot[3].u_slot_gate``, and
on strip leaves that drive two spare flops. ``top-38`` gave each gate copy
8 registers and the strip leaves BUFx6f. The tree stage fell to -36.3 ps
(TNS -112.7 ps) and the router left 7 violations, two of them M6 shorts
into ``u_bank2`` at y 254 and 277 um where the extra copies crowd the
spine's edge, so the flow keeps 12 registers and BUFx4 leaves.

``make eco-top`` then repairs setup and hold on the routed database in the
flow variant ``eco``, with every other cell locked, and with no slew
repair. On ``top-37`` with the views of ``bank-34`` it took setup at SS
from -0.08 to +0.61 ps, left hold at +3.4 ps at FF, and routed clean
(47,348 cells). Sign-off and the own checks read the ``eco`` variant.

The whole sign-off run of ``top-37`` after its ECO, on ``bank-35``
(``signoff run signoff/l2c_port.toml -j 8 --record``, 57 minutes), ends::

    OPEN  electrical   8 of 13 items passed
        fail slew/func/SS: 1 pins over; worst trunk_0_2/A 0.323 ns (at most 0.32)
        fail port_buffers: 361 ports meet logic with no buffer or pad between: ahb_haddr[2], ...
    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.001838 ns (at least 0), g_ack[0].u_ack_queue.count[14]$_DFF_P_/QN
             to u_bank3/ack_credit[0]; 1 of 19090 endpoints miss
    OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 72.413 ps (at most 60), g_ingress[3].u_ingress.port_data[122]$_DFF_P_/CLK;
             27 of 8149 pins over
    OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 3570 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    FAIL  levels       0 of 1 items passed
        fail l2c_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL l2c_port (not signed off): 24 passed; failed: levels; open: drc, slack, clocks, electrical

The static drop passes (1.205% on VDD, 0.956% on VSS), and so do port
register skew, hold (+3.2 ps), routing, LVS, parasitics, equivalence, the
bench, coverage and mutants. The levels check fails because the
partition's own run (``bank-35``) misses its drop. Against ``top-30`` the
slew misses fell from 451 pins to one, the setup miss from -39.1 to
-1.8 ps, and the cell area from 7,009 to 6,692 um2. The port-buffer item
is new to this run. The flow buffers no port, since every port is
registered; in ``top-30`` hold buffers stood at most ports, and fewer of
them now may be why 361 ports meet logic directly (not checked).

The DRC's M4.W.3 markers came from the register files' grid inside the
partitions: its 0.216 um M5 straps land on the memories' M4 supply rails
with a via whose M4 pad is as tall as the rail, and the memories have no
layout, so at the top each of the 2,190 pads of a copy stood bare. The
partition's own check adds the memories' LEF pins and never saw them.
Since 428c2bf the partition's ECO copies those rails from the LEF into its
GDS, cut back to each macro's M4 obstruction (drawn whole they gave 102
M4.S.2 markers at the register files' signal pins, and a narrower via
raised the partition's drop to 0.43%). With the rails drawn into
``bank-35``'s GDS and ``top-37``'s GDS merged again, the top's DRC check
alone (``signoff run signoff/l2c_port.toml --only drc -j 8``, 37 minutes,
the same 237 windows) passes every rule; it fails only on its open-item
row, which is removed. No whole run of either level has read the new GDS.

top-39 to top-42: the top on bank-39
-------------------------------------

These runs build the top on the signed-off partition ``bank-39`` at 8
threads (``make final-top eco-top BUILD=build/b39 TOP_THREADS=8 THREADS=8``).
Each fix below answers a path or a marker read in the run before it.

``top-40`` tried the first changes on ``bank-35``'s views at 4 threads and
ran to the tree only. Its mean clock arrival sat 25 ps later than
``top-37``'s, which left the AHB-Lite inputs and the ack credits 45 ps short;
at a different thread count and with a different placement that comparison
says little, and it was not pursued.

``top-39`` went through these trials, each to the tree or to routing:

- Port buffers after the repair: the AHB-Lite inputs missed by 29.5 ps. A
  second setup repair after them strung buffers through the reset stages
  (-241 ps). The port buffers now go in ahead of the repair (1,268 inputs),
  and again wherever the repair removed one (none).
- The scan chains linked a partition's last reset stage in the spine to a
  register in an outer strip, around the partition (-41 ps). Spine flops
  beside the partitions now join the south region's or the channel's tour.
- After that the tree stood at -4.1 ps, but the router left two shorts on
  M6 over ``u_bank0``: a repair buffer between two spine cells had joined the
  west strip. Repair buffers now join a region only beside their own cells.
  The first form of that rule took every buffer and inverter, lost the FIFO
  memories' clock buffers to the spine and called for 30,454 hold buffers;
  it now applies to the repair's own buffers only.
- The reset stages' scan links still missed setup at 1 GHz (-36.3 ps). They
  carry nothing in the function mode, so the function mode's SDC now has a
  setup false path from the reset stages to ``SI`` pins, with its reason in
  the constraints document, and the shift mode times them at 10 ns.
- Routed with no violation, the ECO by sizing left the far banks' ack
  credits at -18.5 ps. SLVT twins on the path, its launching register
  included, took it to -1.0 ps, and RVT buffers at the far partitions' clock
  pins, which clock them about 10 ps later, to +9.1 ps. Every path out of
  those partitions kept 32 ps or more.

The whole run of ``top-39`` (stopped before its DRC) passed slack, port
buffers and the drop, and failed two ways. The crossing-net step had
buffered an array port's clock-gate output, so one buffer drove 232 clock
pins at 234 ps of slew at TT and those registers came 59 to 61 ps before
the mean; and the wide nets' trunk buffers had been legalized up to 200 um
from their taps (slew 0.35 to 0.36 ns).

``top-41`` leaves nets with clock loads to the tree, sets the trunk buffers
beside the partitions below the reset stages' fences, drives the reset
stages' far loads from a buffer beside them, and runs the ECO in three
rounds: two as before, and a third with a 25 ps margin that also puts a
repeater on each long net whose far loads still see 300 ps. Flat timing had
read the far banks' ack credits at -5.4 ps after two rounds, 16 ps worse
than the partitions' views, and the whole run of the two-round layout
failed three slew pins (0.43 ns at a crossing repeater).

``top-42`` fixed the trunk buffers on their rows and kept the repair's
moves away from every kept cell (uncommitted). Its tree read -303 ps on a
partition's reset, where the repair's buffer now stood far from both pins,
and the router left four violations at the channel's foot; it was not
kept, and ``top-41`` was rebuilt from the committed flow, identical to the
first build.

The whole runs of ``top-41`` then closed the last items by ECO on the
same routed database:

- After three ECO rounds (f203dbb), the run failed clock slew at TT: 60.6
  ps at three spare flops behind one strip leaf (BUFx4). The ECO gave that
  leaf a BUFx6f (9425f8a), and the next run read 60.5 ps at two spare
  flops behind another leaf.
- A timing session at TT over every register clock pin found five strip
  leaves with sinks over 56 ps and one crossbar gate copy at 59.5 ps; the
  ECO gives all six a stronger cell (e46813d), and the worst clock pin
  reads 52.8 ps. That run passed 28 of 29 checks and missed hold by
  0.04 ps at FF at the AHB-Lite input ``ahb_haddr[2]``, where the ECO had
  read +3.0 ps.
- The ECO repairs hold to 8 ps (79645de): +8.0 ps at FF in its own timing,
  setup +25.5 ps, 0 router violations. Its whole run
  (``signoff run signoff/l2c_port.toml -j 8 --record`` with the folders of
  ``top-41``) gives::

      SIGNOFF PASS l2c_port: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  with setup +25.8 ps, hold +4.6 ps, 380.9 mW with the four partitions, and
  a DRC that passes every rule.

====================================  =========  =========  =========
figure                                top-37     top-39     top-41
====================================  =========  =========  =========
setup after the tree (ps)             -4.7       -14.1      -8.7
hold buffers after the tree           15,203     12,628     11,363
cells after the tree                  45,519     45,883     44,923
hold-buffer share after the tree      33.4%      27.5%      25.3%
router violations                     0          0          0
setup after the ECO (ps)              -1.1       +9.1       +25.5
hold at FF after the ECO (ps)         +3.2       +2.9       +8.0
cells after the ECO                   --         47,725     47,000
====================================  =========  =========  =========

The ECO figures are the ECO's own timing (``eco_timing.rpt``).

Hold cells: the kit's delay cells (top-43)
------------------------------------------

The third attempt on the top's share of hold cells frees the kit's delay
cells (HB1xp67 to HB4xp67, which the flow's bar on fractional drives leaves
out) for the repair after the tree (``TOP_HOLD_DELAY_CELLS``, bbbc590), so
that each repair cell gives more delay. ``top-43`` reran the tree and the
repair from the placement of ``top-41`` with them free, then the global
route (``make cts-top grt-top BUILD=... TOP_HOLD_DELAY_CELLS='HB1xp67_ASAP7_75t_*
HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*'``, 8 threads):

====================================  =========  =========
figure after the tree                 top-41     top-43
====================================  =========  =========
hold buffers                          11,363     6,572
cells                                 44,923     40,473
hold-buffer share                     25.3%      16.2%
cell area (um2)                       6,547.0    6,126.5
setup (ps)                            -8.7       -195.4
hold (ps)                             -2.6       -2.5
====================================  =========  =========

The share falls by a third, still above the aim of 10%. Setup at the tree
is lost at two far partitions' reset pins (-195.4 ps at bank 1, -74.4 ps
at bank 3), behind their reset stages' outputs at 330 and 630 ps of slew.
The net from bank 1's max-length buffer runs 51 um at y 706 um over the
west partition, where the global route finds no horizontal track
(capacity 0): that one net is 90 of the 92 overflowing gcell edges (setup
-155.8 ps there), and the other two are single-track overflows in the
south region. The run was not routed, and the top of
record stays ``top-41``: the delay cells would need that buffer kept at its
stage and a new whole sign-off run of the top, and they do not reach 10%
either.

Commits
-------

Commits: ``top-24`` ran the flow of 36eef8c with the final report of f16fa2f on ``bank-27``; the scripts of ``top-25`` to ``top-27`` landed in 3a6d3fd; ``top-28`` ran 3a6d3fd; ``top-29`` and ``top-30`` ran the reset regions of 934a890, ``top-29`` without routing on past the overflow. All ran on RTL f95d15d. ``top-31`` to ``top-36`` ran uncommitted
steps toward 3526461, ``top-37`` the flow of 3526461 (its ECO the settings
of e3bcdcb, on ``bank-35`` of 6085990), and ``top-38`` an uncommitted
variant that was not kept. ``top-39`` ran the steps of 77db29c to 108780b,
``top-41`` the flow of f203dbb with the ECO of 79645de, both on ``bank-39``, and ``top-40`` and
``top-42`` uncommitted variants. ``top-43`` ran the tree and global route of
bbbc590 from the placement of ``top-41``.
