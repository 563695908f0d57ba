Bank: taller outline
====================

The partition outline is now 49.95 x 367.2 um (1,360 rows), sized from the
placed area of run ``bank-09`` at 54%. Run ``bank-10`` placed the RTL of
commit 2cb391b in it. The macro column keeps its foot at 12.96 um, so the
17 um gained are rows at the north edge.

===============================  ==========  ==========
Figure (3_place, slow)           bank-09     bank-10
===============================  ==========  ==========
Outline                          350 um      367.2 um
Cells (taps not counted)         29,037      30,116
Cell area                        5,007 um2   5,061 um2
Utilization                      55.8%       53.5%
Worst setup slack                46.2 ps     53.4 ps
T3 loop worst slack              204.3 ps    210.5 ps
Global route overflow (tracks)   405         290
Setup slack after global route   -16.2 ps    -55.4 ps
===============================  ==========  ==========

The floorplan check passes in full. The netlist is equivalent to the RTL.

The path that fails after the global route is again the forwarded row into
T2's hit decision, from ``t4_way[0]`` to ``t3_hit_data`` through 22 cells.
It arrives at 863 ps on placement wires and at 986 ps on routed ones. The
largest step is the OR5x2 of the tag compare, whose load grows from 10.3 to
24.3 fF as its wire detours past the crowded rows beside the tag macros. The
placement meets it with 53 ps to spare, so this stage's target holds, but the
repair after the clock tree has to take back 55 ps there unless the RTL
registers the decoded way at T4.

Run ``bank-11`` tried a second setup repair inside the placement stage, on
the wires of a global route, to take that loss back early. It did not hold:
the placement then showed 62.9 ps and the T3 loop 226.1 ps, but a fresh
global route of the result left -66.5 ps and 668 tracks of overflow, for 56
um2 more cells. Each route detours other wires through the rows beside the
tag macros, so the flow keeps the single repair on placement wires.

Run ``bank-12`` set the tag macros flush with the east edge, since no array
pin lies beside them, which widens the rows beside them from 14.7 to 15.7 um.
The global route left 347 tracks of overflow and -39.9 ps, against 290 and
-55.4 ps for ``bank-10``. Both moves are of the size that a new placement
gives by itself, so the column keeps one edge channel for all macros.
