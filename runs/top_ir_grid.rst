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
