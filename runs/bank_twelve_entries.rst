Bank: twelve miss-status entries
================================

Run ``bank-09`` placed the RTL of commit 8815230, in which ``MISS_ENTRIES``
is 12 (the accepted range is 12 to 16) and the fill buffer holds one beat.

Synthesis gave 25,902 cells: 7,991 flops, 31 clock gates, 8 buffers, 4,805
inverters and the 8 SRAMs. Placement gave 29,037 cells (1,474 buffers, taps
not counted) on 5,007 um2.

===============================  ==========  ==========
Figure (3_place, slow)           bank-08     bank-09
===============================  ==========  ==========
Miss-status entries              16          12
Flops                            8,775       7,991
Cell area                        5,588 um2   5,007 um2
Utilization                      59.1%       55.8%
Worst setup slack                48.0 ps     46.2 ps
T3 loop worst slack              204.6 ps    204.3 ps
Global route overflow (tracks)   627         405
Setup slack after global route   13.9 ps     -16.2 ps
===============================  ==========  ==========

Utilization is still 1.8 points over the target of 54%, before the clock
tree and the SRAM hold buffers.

The one path that fails after the global route is the row forwarded from T4
into T2's hit decision::

    Startpoint: t4_way[0]$_DFF_P_
    Endpoint: t3_hit_data$_DFF_P_
     way decode (OR2, OR2), three repair stages for a fan-out of 12 and 9,
     forwarding select (NAND2, OA22, OAI21), compare (AO21, OR5, AND5),
     hit select (NAND2, AND5, AND3) and the data select: 23 cells
             -16.2   slack (VIOLATED)

It is the path class of ``bank_t3_margin.rst``. A one-hot way registered at
T4 would take the decode and its fan-out off it.
