Top: IR drop of the first placed floorplan and the grid it sized
=================================================================

The top's power grid was sized by a static IR run on the first placed top
(run ``top-02``), as the Karaganda-L2C architecture asks in section Power.
The run is ``scripts/ir_top.tcl`` on the detailed placement, after timing
repair. Each rail is fed only at its own micro-bumps, over the 16 um pad
footprint on the M9 straps. The bumps stand in three columns (x 17, 57 and
97 um) with a row every 20 um, VDD and VSS alternating, so that each rail
has 60 bumps on a 40 um pitch (63 on the 854.55 um die), staggered with the
other rail.

Power
-----

=============================  =====  ============================================
load                           mW     source
=============================  =====  ============================================
twelve FIFO register files     24     2 mW per 64x64, at each macro
four partitions                152    23 mW of SRAM each (2 x 4 + 3 x 3 + 3 x 2)
                                      plus 15 mW of logic each, an estimate
top cells                      13     the timer's power at 10% activity
total                          189
=============================  =====  ============================================

The supply is the typical 0.70 V that sign-off uses for IR. M8 and M9 carry
no resistance in the platform, so the script gives them 0.01 kohm/um, which
at their 0.04 um width is the 0.4 ohm a square of sign-off's thin M9.

Grid choices
------------

Rails and the M5 and M6 straps follow the stock ASAP7 grid in both the top
and the partitions. Four choices of the upper straps were compared on the
same placement:

=======  ======================  ======================  =======  =======
choice   M7 straps               M8 and M9 straps        VDD %    VSS %
=======  ======================  ======================  =======  =======
A        0.544 um, pair 10.8 um  1.6 um, pair 8 um       0.76     0.87
B        0.544 um, pair 21.6 um  1.6 um, pair 8 um       1.15     1.30
C        0.544 um, pair 10.8 um  1.6 um, pair 16 um      0.99     1.40
D        0.544 um, pair 21.6 um  1.6 um, pair 16 um      1.60     2.04
=======  ======================  ======================  =======  =======

Choice D fails the top's share of 1.6%, and the script stops with ``ir_top:
FAIL`` there::

    net  worst drop  of 0.70 V
    VDD     11.20 mV  1.600 %
    VSS     14.29 mV  2.042 %
    limit 1.60 %, worst 2.042 %

A was kept at first. B and C pass too, but with less than 20% of the share
in hand, while the partitions' logic power is still an estimate. The M7
straps of A take about 12% of the M7 tracks over a partition, which leaves
88% for the far banks' lanes (35%) and the near banks' next-level buses
(23%).

The sign-off configuration places its bumps by another reading of the
stagger: VDD in three columns, VSS in two columns offset by 20 um in x and
y, so VSS has 42 bumps instead of 63. Fed that way, A reached 1.65% on VSS
in run ``top-07``. Choice E, committed in ``flow/scripts/top_pdn.tcl``,
keeps A's M7 and brings the M8 and M9 pairs to 6 um, which costs no signal
track:

=======  ======================  ======================  =============  =============
choice   M7 straps               M8 and M9 straps        three columns  sign-off's
=======  ======================  ======================  =============  =============
A        0.544 um, pair 10.8 um  1.6 um, pair 8 um       1.38%          1.65%
E        0.544 um, pair 10.8 um  1.6 um, pair 6 um       1.33%          1.49%
=======  ======================  ======================  =============  =============

These figures are the worse rail of ``top-07``'s placement. On the placement
of ``top-08`` E gives::

    net  worst drop  of 0.70 V
    VDD      5.04 mV  0.720 %
    VSS      7.14 mV  1.020 %
    limit 1.60 %, worst 1.020 %

and 1.18% on VSS under the sign-off's bumps.

On the bank's own views and the 854.55 um die A gave 1.06% in ``top-05``.
The worst nodes of ``top-07`` (six above 7.5 mV) sat at one clock gate and
its neighbours at a row end beside the port 0 header FIFO, so the figure
follows the placement of a few cells more than the upper straps. An M5
strap over every row piece beside a FIFO macro would take most of it.

On the provisional abstract the worst node of A lies in the south region, among the clock gates and port
registers beside the FIFO macros, where the cells are densest. At the
partitions' M6 pins the drop is 2.7 mV (0.38%) on VDD and 1.4 mV on VSS, so
the top's share goes mostly to its own rows.

Not checked
-----------

The grid choices were compared on the provisional abstract (a
49.95 x 349.92 um outline with M6 strap pins at the partition grid's pitch);
only choice A was run again on the placed bank's abstract. Their logic power of 15 mW each and the top's 10% activity are
estimates, and the SRAM figures are the plan's. The run is static and reads
no workload. Sign-off's own ir check, with the workload's power, has not been
run.

The grid after top-30
---------------------

The whole sign-off run of ``top-30`` read 2.39% on VDD at a FIFO macro of
port 2 and 3.59% on VSS at one of port 0, against 1.6%. The drop was read
layer by layer at the two worst macros, by solving the analysis' own
resistor network on the routed ``top-30`` (15.6 and 24.5 mV against
sign-off's 16.7 and 25.1 mV). Figures are mV, averaged over the macro:

=============================  =====  =====
step                           VDD    VSS
=============================  =====  =====
bump to M9 over the macro      5.1    13.0
M9 to M8 to M7                 0.0    0.1
M7 to M6                       4.1    6.3
M6 to M5                       2.7    1.7
M5 to the M4 pins              2.0    1.8
M4 pin to the macro's node     1.7    1.6
=============================  =====  =====

Three causes stood out. Each FIFO macro draws 7.5 mW at sign-off (the
table's 2 mW on top of its Liberty's 5.5 mW), where the grid was sized for
2 mW. The FIFO grid lost 8 to 11 mV between M7 and the pins, and five of
the 24 macro and rail pairs had no M7 strap over them at all. And the bump
table gave VSS only two columns (x 40 and 80 um), because its rows were
offset by 20 um in x as well as in y on a die 120 um wide, so the FIFO
clusters of ports 0 and 3 drew their ground current 20 to 35 um along M8.
The specification plans three columns for each rail.

The grid now has M8 and M9 straps 2 um wide and 1 um apart (the deck's
limits), two of every three M8 straps VSS, and a FIFO macro grid with an
M5 pair every 1.35 um, one over the macro's centre line, and its own M6 and
M7 straps with via stacks up to M8. The VSS bumps stand in the same three
columns as VDD, 20 um above them, and ``make bump-sources`` wrote the new
table (552 points on VDD, 528 on VSS, against 330 before).
``scripts/ir_top.tcl`` now feeds the rails as the table does.

The grid study on ``top-30``'s placement gave, in the resistor network:

======================================  ==========  ==========
grid                                    VDD (mV)    VSS (mV)
======================================  ==========  ==========
top-30                                  15.6        24.5
new grid, VSS in two columns            8.4         12.5
new grid, VSS in three columns          8.4         7.6
======================================  ==========  ==========

The new grid takes 19.2% of M5, 20.6% of M6 and 38.3% of M7 over the FIFO
macros (10.0, 11.8 and 12.1% before), and none of the spine. At the
placement of the study the south region had 155 congested cells in the
global route's estimate, against 113.

The whole sign-off run of ``top-37`` on ``bank-34`` reads 8.44 mV (1.205%)
on VDD and 6.70 mV (0.956%) on VSS, against 1.6%.
