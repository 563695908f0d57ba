Bank: setup repair after placement
==================================

Run ``bank-03`` met the T3 target by 0.7 ps, and two further syntheses of the
same RTL showed how little that meant. With a margin of 220 ps in place of
180 the loop came out at 68 ps after placement, and with the LEFs read by
synthesis at 83 ps. Every change of a setting draws the netlist anew, and
the synthesis estimate misses the placed wires of the table by up to 150 ps,
so a margin in synthesis alone cannot hold the loop.

Fix
---

``flow/scripts/bank_place_repair.tcl`` runs after detailed placement. It
reads the same margin file as synthesis (``flow/l2c_bank/t3_margin.sdc``),
repairs setup on the legal placement and legalizes again. The margin is not
written into the stage's SDC, so the stage report and later stages time the
loop against the clock alone. The repair found 312 ends in violation under
the margin, resized 19,367 cells (8,285 by threshold) and exchanged 511
buffers for 520. Its netlist stays equivalent to the RTL
(``make equiv-bank BANK_EQ_STAGE=3_place``).

===========================  ==========  ==========  ==========
Figure (3_place, slow)       bank-03     bank-04     bank-05
===========================  ==========  ==========  ==========
LEFs in synthesis            no          yes         no
Setup repair after placing   no          yes         yes
T3 loop worst slack          150.7 ps    199.1 ps    223.4 ps
Worst setup slack            -23.6 ps    53.5 ps     57.6 ps
Hold slack, ideal clocks     1.3 ps      1.2 ps      1.3 ps
Cells (taps not counted)     33,641      33,502      33,393
Cell area                    5,696 um2   5,639 um2   5,626 um2
SLVT share of cells          8.6%        6.8%
Utilization                  59.7%       59.4%       59.3%
===========================  ==========  ==========  ==========

The flow keeps the LEFs in synthesis, since they give its estimate real
wires. The 24 ps between bank-04 and bank-05 is of the size that any new draw
of the netlist gives.

The worst paths are now in the acknowledgement credits
(``u_wait_buffer.pick[4]`` to ``g_ack_credits[0].u_ack_credits.count[3]``,
53.5 ps) and the fill merge (``t3_fill_beat[0]`` to ``t4_fill_merged``,
60.3 ps). The worst T3 path runs between the table's send flags
(``u_miss_table.send[4][2]`` to ``u_miss_table.send[2][1]``, 199.1 ps).

Not checked
-----------

Clocks are ideal. The clock tree's skew and its hold buffers (about 1,400
SRAM inputs) come after this stage and will take part of both margins.
Utilization still misses 54% (see ``bank_first_placement.rst``).

Later RTL
---------

Run ``bank-06`` took the RTL of commit 0b93ff2, which computes the per-entry
answers in T2, through the same flow. Synthesis gave 29,122 cells (8,775
flops, 8 buffers, 5,470 inverters) and placement 32,422 cells on 5,522 um2.
The worst setup slack is 78.4 ps, the T3 loop keeps 210.3 ps, the netlist is
equivalent to the RTL, and utilization is 58.7%.
