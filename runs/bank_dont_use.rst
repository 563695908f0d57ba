Bank: weak cells from placement repair
======================================

A global route of the placement after the grid change of commit d28b536 left
one path 61.8 ps short, where the placement alone had shown 51.2 ps to spare::

    Startpoint: t3_victim_tag[10]$_DFF_P_
    Endpoint: t3_victim_of_ahead$_SDFF_PP0_
     2    9.8  140.8  140.8 ^ t3_victim_tag[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1   18.1  207.5  348.3 v rebuffer1793/Y (INVxp67_ASAP7_75t_R)
     ...
                      -61.8   slack (VIOLATED)

The inverter that drives the long wire is an ``xp`` cell, which the platform
bars. The detailed placement stage sets no dont-use list, so the setup repair
that runs after it (``bank_place_repair.tcl``) could choose any cell. The
repair now applies the platform's list first. The placed netlist has no
``x1p`` or ``xp`` cell left and stays equivalent to the RTL.

===============================  ==========  ==========
Figure (slow, ideal clocks)      before      bank-08
===============================  ==========  ==========
Worst setup slack, placed        51.2 ps     48.0 ps
T3 loop worst slack, placed      203.8 ps    204.6 ps
Worst setup slack, global route  -61.8 ps    13.9 ps
Global route overflow (tracks)   402         627
Cell area                        5,534 um2   5,588 um2
===============================  ==========  ==========

The overflow stays against the adjusted capacity only, with free tracks on
every edge, and its tightest area is again beside the tag macros
(114% at x = 8 um, y = 43 um). Detailed routing was not run.
