Top: IR drop of the first placed floorplan and the grid it sized
=================================================================

The top's power grid was sized by a static IR run on the first placed top
(run ``top-02``), as the Karaganda-L2C architecture asks in section Power.
The run is ``scripts/ir_top.tcl`` on the detailed placement, after timing
repair. Each rail is fed only at its own micro-bumps, over the 16 um pad
footprint on the M9 straps. The bumps stand in three columns (x 17, 57 and
97 um) with a row every 20 um from y 20 to 800, VDD and VSS alternating, so
that each rail has 60 bumps on a 40 um pitch, staggered with the other rail.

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

Choice A is committed in ``flow/scripts/top_pdn.tcl``::

    VDD      5.31 mV  0.758 %
    VSS      6.06 mV  0.866 %
    limit 1.60 %, worst 0.866 %

B and C pass too, but with less than 20% of the share in hand, while the
partitions' logic power is still an estimate. The M7 straps of A take about
12% of the M7 tracks over a partition, which leaves 88% for the far banks'
lanes (35%) and the near banks' next-level buses (23%).

On the bank's own views and the 854.55 um die (63 bumps a rail), A gave
1.06% in ``top-05`` and, with ``make ir-top``, in ``top-07``::

    VDD      9.01 mV  1.287 %
    VSS      9.65 mV  1.378 %
    limit 1.60 %, worst 1.378 %

The worst nodes of ``top-07`` (six above 7.5 mV) sit at one clock gate and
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
