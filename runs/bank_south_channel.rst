Bank: wider crossbar channel (rejected)
=======================================

A global route of the ``bank-06`` placement (``make route-estimate-bank``:
signals on M2 to M6, the platform's 25% layer adjustment, no clock tree) left
408 tracks of overflow on 401 gcell edges, all on the vertical layers. The
tightest area lies beside the tag macros, at x = 6.8 to 9.1 um and y = 43.3
to 45.6 um, where demand is 112% of what detailed routing can fill, and 4.6%
of the die is above 100%. The global router's layer summary::

    M3   444140  219101  49.33%   0 /  3 / 225
    M5   418903  204548  48.83%   0 /  2 / 137

The placement explains it. The input queue (1,875 flops), the wait buffer
(1,977) and the T2 registers sit near y = 280 um, beside the line-buffer
macros, while the crossbar pins are on the south edge and the tag macros,
whose 512 read bits T2 takes, stand between y = 13 and 107 um. Their wires
share the 14.7 um rows beside the tags, where M1 to M4 end at the macros.

Run ``bank-07`` tested whether a wider channel under the tags would draw the
input queue south: the foot of the macro column moved from 12.96 to 37.8 um
(``BANK_MACRO_BASE_Y``), which leaves 38 um of full rows at the south edge
and 20 um at the north. It did not. The input queue stayed at y = 284 um,
held by its ties to the wait buffer and T2, and the shorter north strip
crowded the rest:

===========================  ==========  ==========
Figure (3_place, slow)       bank-06     bank-07
===========================  ==========  ==========
Foot of the macro column     12.96 um    37.8 um
Worst setup slack            78.4 ps     52.5 ps
T3 loop worst slack          210.3 ps    205.7 ps
Global route overflow        408         11,044
Die above 100% routing use   4.6%        18.7%
Setup slack after GR         39.6 ps     -45.0 ps
===========================  ==========  ==========

The flow keeps the foot at 12.96 um. The overflow of ``bank-06`` is against
the adjusted capacity, with free tracks left on every edge, but the route
after the clock tree has to confirm it. Detailed routing was not run.
