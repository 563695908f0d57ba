Top: first placements of the top-level RTL
==========================================

Runs ``top-01`` to ``top-08`` took the top-level RTL through synthesis with
the bank partition as a black box, the floorplan of
``flow/l2c_port/config.mk``, the scan swap, placement and setup repair on
the placement's wires. Timing is at SS
with ideal clocks, 30 ps of uncertainty, 5% OCV and 10% on the FIFO macros,
on placement estimates with vertical wires taken on M7
(``flow/scripts/top_wire_rc.tcl``). The stage report is
``flow/scripts/top_report.tcl``.

In ``top-01`` and ``top-02`` the partitions are a provisional abstract,
because the bank had no placed database yet: a 49.95 x 349.92 um outline
with the plan's pin sides and layers, M1 to M6 blocked, supply pins on M6
straps, and Liberty arcs of 150 ps setup and 220 ps clock to output on every
port. ``top-03`` to ``top-05`` read the views of the placed bank (run
``bank-10``), and ``top-06`` to ``top-08`` those of its later placements,
written by ``flow/scripts/top_bank_views.tcl`` one corner a session from the
views SDC, in the 49.95 x 367.2 um outline and the 114 x 854.55 um die.
Every figure that crosses a partition rests on these views, which have ideal
clocks inside the bank.

Netlist
-------

Synthesis of RTL 823fa85 gave 25,779 cells with 9,091 registers and an
estimated worst slack of -64 ps (25,280 cells against the bank's own
model). RTL 9b4b610, which gives every region its own reset copy, gave
25,490 cells with 9,115 registers against that model. After the scan swap, the crossing buffers, the trunks and repair,
``top-02`` holds 28,636 cells (1,644 buffers) on 5,039 um2. ``top-07`` holds
33,182 cells (7,123 buffers) on 5,673 um2, 84.6% of the core with the
partitions, FIFO macros and taps. Against the bank's views, setup repair
found 2,862 failing ends in ``top-03`` and added most of those buffers.

What decided the placement
--------------------------

The first placement fenced only the data-array port registers into the
outer strips. The placer then put the logic between the regions over the
partitions, and legalization moved it into the spine, far from both ends.
The worst path ran from a port register in the west strip through an
inverter 52 um away in the spine to the bank's ``array_cmd_credit`` pin
(-1,684 ps).

These changes followed, each on its own commit:

- Every region is fenced: the south region takes every cell with an RTL
  name that the other regions do not, and the logic between registers joins
  the region of the cells that drive it (``top_regions.tcl``,
  ``top_region_join.tcl``). Timing-driven global placement is off, because
  its buffers landed over the partitions.
- A net of a few pins that reaches over a partition gets a BUFx12f beside
  its driver, and the wire beyond it is kept from repair, since no repeater
  can stand over a partition (``top_long_wires.tcl``, 849 nets).
- A wider net that reaches over a partition gets a trunk of BUFx12f up the
  spine, with a buffer at the south region, the middle of the near
  partitions, the middle channel, the middle of the far ones and the north
  region, and one root buffer per region. In ``top-02`` 75 nets got one.
- In ``top-03`` the global route found 1,852 nets that had to leave the
  bottom of the spine through 866 tracks (GRT-1285), because repair
  buffers over the partitions were legalized into the spine and trunks ran
  there for nets whose loads all stand in one region. Since ``top-04`` a
  net whose loads stand at one tap crosses on M7 with a driver buffer like
  the short ones (916 nets), only nets along the die get a trunk (9 nets:
  scan_en, the resets and the output reset's chain), the logic on them
  joins its driver's region and is drawn to the driver, and an outer
  strip's root stands at the strip's end. The spine keeps 304 cells.
- RTL 9b4b610 took up the finding below and gave each data-array slice,
  next-level slice and partition link its own reset copy, so that only
  ``rst_n`` runs up the spine. ``top-05`` feeds an outer strip from the end
  that is fewer trunk legs from the driver.
- In ``top-07`` a crossing wire's buffer stands in its driver's region
  below or above the middle of its loads, not at the driver, so that the
  wires rise onto M7 across the die instead of beside the crossbar.

=============================================  ==========  ===========  ==========
placement                                      WNS (ps)    TNS (ps)     failing
=============================================  ==========  ===========  ==========
strips fenced alone (flow's own estimate)      -1,684      -393,755     many
all regions fenced, crossing buffers           -123        -123         1
trunks for the wide nets                       -18         -81          6
trunk buffers spread along the spine (top-02)  +43         0            0
bank's own views, taller die (top-03)          -124        -1,263       18
trunks only along the die (top-04)             -19         -60          8
reset copy in every region (top-05)            +37         0            0
clean run of make place-top (top-06)           +33         0            0
crossing buffers below their loads (top-07)    +31         0            0
the bank's next placement, grid E (top-08)     -42         -264         14
=============================================  ==========  ===========  ==========

The first three rows come from the RTL before 823fa85, the next three from
823fa85 and the last four from 9b4b610. In ``top-08`` only the bank's
views (from its newest placement) and the M8 and M9 pitch changed, and
the 14 failing ends are again reset paths from ``rst_n`` (-42 to -3 ps),
while every other path keeps 63 ps. The reset paths' slack thus moves by
tens of picoseconds with each new bank view. The first row is the flow's own
report, with the platform's wire estimate, and the others are the stage
report's, with M7 for vertical wires.

Reset paths
-----------

In ``top-07`` every setup path meets. The worst, with 31 ps, runs from
``rst_n`` up the trunk to the valid and ready registers of the north
region, and the worst of the others has 112 ps. In ``top-05`` these were
37 ps and 103 ps, the latter from the reset copy of ``g_bank_link[0]`` to
``u_bank0/rst_n``. The section below records how the
reset paths failed in ``top-04`` and why the RTL changed.

In ``top-04`` every path that does not start at the reset meets, with
174 ps to spare. The 8 failing ends are the valid and ready registers of
``u_next1`` and ``u_next3`` in the north region (-19 to -1 ps), and all of
them start at ``rst_n``::

    500.0  500.0 ^ input external delay
      5.3  505.3 ^ rst_n (in)
      9.2  514.4 v _30201_/Y (INVx2_ASAP7_75t_SL)
     67.3  581.8 v _30202_/Y (OR3x4_ASAP7_75t_SL)
     22.0  603.7 ^ _30203_/Y (INVx11_ASAP7_75t_SL)
     39.4  643.1 ^ _30204_/Y (AND2x6_ASAP7_75t_SL)
     34.7  677.8 ^ trunk_7_0/Y (BUFx12f_ASAP7_75t_SL)
     62.0  739.7 ^ trunk_7_1/Y (BUFx12f_ASAP7_75t_SL)
     64.0  803.7 ^ trunk_7_2/Y (BUFx12f_ASAP7_75t_SL)
     62.8  866.5 ^ trunk_7_3/Y (BUFx12f_ASAP7_75t_SL)
     54.1  920.6 ^ trunk_7_4/Y (BUFx6f_ASAP7_75t_SL)
     18.0  938.6 ^ trunk_7_root0/Y (BUFx12f_ASAP7_75t_SL)
     22.8  961.4 ^ remap9608/Y (OA21x2_ASAP7_75t_SL)
            961.6   data arrival time
    -18.6   slack (VIOLATED)

The output reset (``rst_n & stage1_n & stage2_n`` in ``l2c_port_reset``)
clears every port register in the cycle that first sees ``rst_n`` low, so
the pin must reach the north region 830 um away within what is left of its
500 ps input budget. The output reset's four gates at the pin take 138 ps
and the trunk about 63 ps for each of its 180 um legs. The slack of this
cone swung from -570 to +43 ps between runs that only regrouped a few of
its gates, so placement cannot hold it, and the global route below makes it
worse. Two RTL changes would settle it. Give
each region (north region, middle channel, outer strips) its own copy of
the output reset, the AND of ``rst_n`` with stage registers beside it, so
that only the ``rst_n`` pin runs up the trunk. And register ``reset_n`` once
more beside each partition's ``rst_n`` pin in the spine, because the bank's
view needs that pin 463 ps before the edge for its own reset tree, and the
far partitions' pins lie 570 um from ``u_reset`` (-63 ps in ``top-03``,
+57 ps in ``top-04``, -9 ps after the global route).

Global route
------------

A global route of the placed top with the clock left out (fanout over
400), beyond this stage's target, still overflows at the foot of the spine:

=============================  ==========  ==========  ==========  ==========
figure                         top-04      top-05      top-07      top-08
=============================  ==========  ==========  ==========  ==========
overflow (tracks)              5,496       5,064       4,808       4,566
die above 100%                 0.5%        0.4%        0.3%        0.4%
tightest area                  623%        554%        424%        432%
WNS on routed wires (ps)       -63         -89         -30         -405
TNS on routed wires (ps)       -647        -503        -327        -10,768
failing ends                   18          19          17          20
=============================  ==========  ==========  ==========  ==========

The tightest area is the top of the south region beside the spine's foot
(x 40 to 64, y 60 to 92), where the near partitions' crossbar pins, the far
lanes turning up onto M7 and the trunks meet. In ``top-05`` the routed
wires failed the crossbar's credit count and the far acks' credit return
(-89 ps, paths over a partition). Spreading the crossing buffers in
``top-07`` closed those, and only ends that ``rst_n`` reaches fail there
(-30 ps, north region and outer strips). In ``top-08`` one crossing wire
from the output reset's inverter at the ``rst_n`` pin to the middle channel
takes 702 ps on its routed wire (85 fF), against 345 ps in the
placement estimate, and the reset paths into ``u_next0`` and ``u_next2``
fail by up to -405 ps::

    500.0  500.0 ^ input external delay
     42.0  542.0 ^ rst_n (in)
      9.5  551.6 v _41863_/Y (INVx5_ASAP7_75t_SL)
     31.9  583.5 v cross_buf1326/Y (BUFx12f_ASAP7_75t_SL)
    701.5 1285.0 v _42523_/Y (OR3x1_ASAP7_75t_L)
    ...
   -405.0   slack (VIOLATED)

The wires over the partitions are therefore the top's main risk: the
placement estimate takes them on M7, and the global route does not keep
them there. They need the router's own per-net layer range (M7) before the
clock tree, and their slew and delay read again. The foot of the spine still needs
more room before the clock tree and detailed routing, for instance with the
near banks' lane registers spread along the partitions' south edges.

Against the finished bank's views
---------------------------------

The bank's views from its routed layout carry its clock tree, 330 to 341 ps
from the clock pin to its registers, in every arc. A top with ideal clocks
reads its outputs 300 ps late: placed against them, the top reached -284 ps,
and setup repair gave up on every other path. With the partitions' clock
pins timed 340 ps early, as a balanced tree will have them, the bank's own
input needs show: ``rst_n`` must arrive 135 to 166 ps after the top's clock
edge (-201 to -232 ps now, from the reset copies in the south region and
middle channel) and ``ack_credit`` of ``u_bank0`` 50 to 71 ps after it
(-160 ps). These views therefore serve only once the top has its own tree,
and the bank's reset and credit inputs, or the top's registers beside those
pins, need a second look before then. ``TOP_BANK_ABSTRACT`` selects them.

Failed or unchecked
-------------------

- Slew: 1,773 pins of ``top-07`` break the 320 ps limit in the placement
  estimate, nearly all on the far side of a wire over a partition (450 to
  590 ps). Such a wire can hold no repeater. The plan's hand estimate
  for 360 um of M7 is 215 ps, and the global route above still reads
  1,716 slew faults, so the crossing wires need wider M7 or a shorter
  reach.
- Hold is -7 ps at ideal clocks and is not repaired before the clock tree,
  which was not built, nor was the top's trunk to the partitions' clock pins.
- The scan flops are swapped, but the top's chains are not stitched, and no
  spare cells are placed yet.
- The middle channel holds about 705 um2 of cells in 1,139 um2 (62%),
  above the plan's 40% before repair.
- Timing across the partitions' pins rests on their placement-stage views,
  with ideal clocks inside them, and the FIFO macros' arcs on typical-only
  Liberty with a 10% derate, so every figure is an estimate.
- The picture ``runs/top_placed.png`` is drawn by ``make image-top``
  (``flow/scripts/top_image.tcl``) from the DEF of ``top-07`` at 0.5 um a
  pixel.
