Top: first placements of the top-level RTL
==========================================

Runs ``top-01`` to ``top-03`` took the top-level RTL through synthesis with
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
port. ``top-03`` reads the views of the placed bank (run ``bank-10``),
written by ``flow/scripts/top_bank_views.tcl`` one corner a session from the
views SDC, in the 49.95 x 367.2 um outline and the 114 x 854.55 um die.
Every figure that crosses a partition rests on these views, which have ideal
clocks inside the bank.

Netlist
-------

Synthesis of RTL 823fa85 gave 25,779 cells with 9,091 registers and an
estimated worst slack of -64 ps (25,280 cells against the bank's own
model). After the scan swap, the crossing buffers, the trunks and repair,
``top-02`` holds 28,636 cells (1,644 buffers) on 5,039 um2. ``top-03`` holds
34,483 cells (8,347 buffers) on 5,872 um2, 84.8% of the core with the
partitions, FIFO macros and taps. Setup repair found 2,862 failing ends
against the bank's views and added most of those buffers.

What decided the placement
--------------------------

The first placement fenced only the data-array port registers into the
outer strips. The placer then put the logic between the regions over the
partitions, and legalization moved it into the spine, far from both ends.
The worst path ran from a port register in the west strip through an
inverter 52 um away in the spine to the bank's ``array_cmd_credit`` pin
(-1,684 ps).

Three changes followed, each on its own commit:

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
  region, and one root buffer per region (75 nets, scan_en and the resets
  among them).

=============================================  ==========  ===========  ==========
placement                                      WNS (ps)    TNS (ps)     failing
=============================================  ==========  ===========  ==========
strips fenced alone (flow's own estimate)      -1,684      -393,755     many
all regions fenced, crossing buffers           -123        -123         1
trunks for the wide nets                       -18         -81          6
trunk buffers spread along the spine (top-02)  +43         0            0
bank's own views, taller die (top-03)          -124        -1,263       18
=============================================  ==========  ===========  ==========

The first three rows come from the RTL before 823fa85 and the last two from
823fa85. The first row is the flow's own report, with the platform's wire
estimate, and the others are the stage report's, with M7 for vertical wires.

Paths that need the RTL
-----------------------

In ``top-03`` every path that does not start at the reset meets, with
33.6 ps to spare. All 18 failing ends start at ``rst_n`` or at the reset
pipeline ``u_reset``:

=====================================================  ===========  ======================
ends                                                   slack (ps)   start
=====================================================  ===========  ======================
``u_next1``, ``u_next3`` valid and ready (north)       -124 to -53  ``rst_n``, output reset
``u_next0``, ``u_next2`` valid and ready (channel)     -61 to -40   ``rst_n``, output reset
``u_array1``, ``u_array3`` ``cmd_valid`` (strips)      -58, -54     ``rst_n``, output reset
``u_bank1/rst_n``, ``u_bank3/rst_n``                   -63          ``u_reset.stage2_n``
=====================================================  ===========  ======================

The output reset (``rst_n & stage1_n & stage2_n`` in ``l2c_port_reset``)
clears every port register in the cycle that first sees ``rst_n`` low, so
the pin must reach the north region 830 um away within what is left of its
500 ps input budget. The worst path::

    500.0  500.0 v input external delay
      5.7  505.7 v rst_n (in)
     11.6  517.3 ^ _30201_/Y (INVx2_ASAP7_75t_SL)
     57.3  574.6 ^ _30202_/Y (OR3x4_ASAP7_75t_SL)
     32.0  606.6 v _30203_/Y (CKINVDCx16_ASAP7_75t_SL)
    124.0  730.6 v trunk_72_0/Y (BUFx12f_ASAP7_75t_SL)
     71.2  801.8 v trunk_72_1/Y (BUFx12f_ASAP7_75t_SL)
     79.3  881.0 v trunk_72_2/Y (BUFx16f_ASAP7_75t_SL)
     78.4  959.5 v trunk_72_3/Y (BUFx12f_ASAP7_75t_SL)
     59.9 1019.3 v trunk_72_4/Y (BUFx6f_ASAP7_75t_SL)
     20.4 1039.7 v trunk_72_root2/Y (BUFx12f_ASAP7_75t_SL)
     35.8 1075.5 v u_next3.u_fill.out_valid$_SDFF_PP0_/D
    -123.5   slack (VIOLATED)

The trunk itself takes about 70 ps for each of its 180 um legs, and the
output reset's gates before it as much again. The slack of this cone swung
from -570 to +43 ps between runs that only regrouped a few of its gates, so
placement cannot hold it. Two RTL changes would. Give each region (north
region, middle channel, outer strips) its own copy of the output reset, the
AND of ``rst_n`` with stage registers that stand beside it, so that only the
``rst_n`` pin runs up the trunk. And register ``reset_n`` once more beside
each partition's ``rst_n`` pin in the spine, because the bank's view needs
the pin 463 ps before the edge for its own reset tree, and the far
partitions' pins lie 570 um from ``u_reset``.

Failed or unchecked
-------------------

- Slew: 1,037 pins of ``top-03`` break the 320 ps limit in the placement
  estimate, 951 of them on the far side of a wire over a partition (450 to
  590 ps). Such a wire can hold no repeater. The plan's hand estimate for
  360 um of M7 is 215 ps, so global routing has to tell which figure holds.
- Hold is -7 ps at ideal clocks and is not repaired before the clock tree,
  which was not built, nor was the top's trunk to the partitions' clock pins.
- The scan flops are swapped, but the top's chains are not stitched, and no
  spare cells are placed yet.
- No global route, so no overflow figure. In ``top-03`` the middle channel
  holds 690 um2 of cells in 1,139 um2 (61%), above the plan's 40% before
  repair, and 2,396 cells (295 um2) stand free in the spine.
- Timing across the partitions' pins rests on their placement-stage views,
  with ideal clocks inside them.
