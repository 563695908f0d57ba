Karaganda-L2C integration notes
===============================

You place ``l2c_port`` as one hard block in the strip between the two halves
of an L2 slice's data array. It is 121.696 um wide and 908.55 um tall,
runs on the fabric clock alone, and has one synchronous reset. The network and
AHB-Lite ports are on the south edge, the next level on the north edge, and
each bank's data-array port on the long edge that faces its array. The
behaviour at the ports and registers is specified in the Karaganda-L2C
interface. This page says what you receive and what the slice must provide.

Release 1.2 delivers the top of run top-51 and its respin (respin-top-51),
over the partition of run bank-51 and its respin (respin-bank-51). They are
the layouts of the RTL that these notes and the interface describe
(dd1aaf4), built by one ``make signoff`` from a clean checkout of dc436a6.
A figure names its run. Where release 1.2 did not measure a figure again,
the figure names the earlier run that measured it.

Views delivered
---------------

===============  ====================================  ===============  ===========================
view             content                               levels           state in release 1.2       
===============  ====================================  ===============  ===========================
GDS              full layout with the SRAM macros      top, partition   written
                 merged
LEF              abstract with pins, obstructions and  top, partition   written
                 power pins
Liberty          timing model at SS (0.63 V, 100 C),   top, partition   written
                 TT and FF, functional and scan shift
netlist          gate-level Verilog                    top, partition   written
SPEF             extracted parasitics                  top, partition   written
SDC              constraints for ``func`` and          top, partition   written
                 ``shift``
===============  ====================================  ===============  ===========================

``make handoff`` writes the abstract and timing views of both levels and
both revisions from their routed databases and gathers them into one
folder. Its ``MANIFEST.txt`` names the commit and the layout that each set
comes from, and gives each file's size and SHA-256. The slow, typical and
fast SPEF are the same extraction, because the kit has one set of RC rules.
Each mode's SDC counts the port budgets from one register clock pin, the one
whose clock arrival lies nearest the mean on that corner's layout, named as
``-reference_pin``. The corners chose different pins at both levels, so each
mode has one file a corner (``l2c_port.func_slow.sdc`` and so on). Every one
of them reads in a timer session that has no procedure of the sign-off tool
(``make check-handoff-sdc``).
The pin tables below are read from the routed DEF, and the top's LEF carries
the same 2,589 signal pins.

Timing through the SRAMs rests on the kit's typical-only macro Liberty with a
10% derate, so those arcs in the views are estimates.

The partition, its respin, the top and the top's respin are each signed
off (SIGNOFF PASS) in the release 1.2 run (runs bank-51, respin-bank-51,
top-51 and respin-top-51). The DRC deck ran on a sample of each die's
windows (237 of 1,183 at the top, 48 of 240 in the partition), and it
leaves out markers in the rules that the kit's stock blocks break too. LVS
traces the metal to the cells' pins and extracts no device, because the kit
has no LVS deck. The misses and weaknesses below remain at hand-off, and
you should know them before you close the slice.

====================================  ===========================================  ==============
item                                  figure                                       run
====================================  ===========================================  ==============
hold buffers                          11,611 of the 45,283 cells after the tree    top-51
                                      (25.6%), against 10%
feedthrough wires                     runs of up to 194.9 um between repeaters     bank-20,
                                      against 120 um, where routes detour round    bank-51
                                      the tag SRAMs, while every feedthrough
                                      meets its budget in bank-51
surviving mutants                     top 4 of 30 and 1 of 20 control, partition   top-51,
                                      1 of 30 and 1 of 20 control. None of the     bank-51
                                      survivors changes anything at the ports,
                                      apart from the top's control mutant 100,
                                      which the bench catches since 5cd05b8.
                                      The top's survivor 3 acts only on a
                                      wait-buffer slot that is never occupied
top respin margins                    setup +3.6 ps at SS through an atomic mask   respin-top-51
                                      into the coalescer's leader register, and
                                      hold +0.2 ps at FF into its new register
====================================  ===========================================  ==============

Two revisions are delivered, the base and a metal-only respin. The respin
changes M2 and above only, so its device, contact and M1 layers, its pins,
its outline and its LEF stay those of the base. Its Liberty, netlist, SPEF
and SDC are delivered again. The partition's change takes 16 spare gates
(run respin-bank-51), and the XOR of the 20 layers below M2 against the base
is empty. The top's change takes 24 spare gates and one spare flop (run
respin-top-51), and the XOR of its 22 layers and datatypes below M2 against
the base is empty. The partition's GDS of both revisions carries the
memories' M4 rails, which a parent's DRC needs because it sees the memories
as empty cells.

Placing the block
-----------------

===========  =========================================================
edge         what faces it
===========  =========================================================
south        network request and acknowledgement ports 0 to 3 in port
             order from west to east, clock, reset, scan and AHB-Lite in
             the middle
north        next-level ports of banks 0 to 3 in bank order
west         data-array ports of bank0 (south half) and bank1 (north half)
east         data-array ports of bank2 (south half) and bank3 (north half)
===========  =========================================================

Place the block upright (R0), so that the west edge faces the data-array half
that holds banks 0 and 1. Put each bank's array pins straight across from the
block's pins for that bank, because the 400 ps budget leaves little for a
long wire on your side.

The block uses all layers inside its outline. Signals run on M2 to M7, and
M8 and M9 carry power, so no slice route or cell may enter it. Pins are on
M5 and M7 along the south and north edges and on M4 and M6 along the long
edges.

Pins
----

Each signal pin touches the die edge and stands on a routing track of the
kit counted from the block's origin (M4 and M5 at 0.012 + 0.048n um, M6 and
M7 at 0.016 + 0.064n um). Pin shapes are 0.024 x 0.084 um on M5, 0.032 x
0.069 um on M7, 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6. Pins on
one layer are at least 0.144 um apart on M4 and M5 and 0.192 um apart on M6
and M7. The tables give each bus with its span along the edge, read from the
routed DEF of top-51 after its ECO (2,589 signal pins). N is the network
port (0 to 3) and B the bank (0 to 3).

The south edge (y = 0) carries 917 pins, 553 on M5 and 364 on M7. Each
network port's buses share one stretch of the edge, on both layers.

=============  =============================================  ====  ===  ======  ===================
port           signals                                        bits  dir  layers  x (um)
=============  =============================================  ====  ===  ======  ===================
``net0_req``   ``valid``, ``header``, ``data``, ``be``        193   in   M5, M7  1.360 to 24.348
``net0_req``   ``ready``, ``credit``                          2     out  M7      5.008 to 13.264
``net0_ack``   ``valid``, ``source``                          9     out  M5, M7  0.732 to 24.492
``net1_req``   ``valid``, ``header``, ``data``, ``be``        193   in   M5, M7  25.068 to 48.208
``net1_req``   ``ready``, ``credit``                          2     out  M5, M7  25.932 to 30.544
``net1_ack``   ``valid``, ``source``                          9     out  M5, M7  24.592 to 48.400
``ahb``        ``hrdata``, ``hreadyout``, ``hresp``           34    out  M5, M7  48.540 to 59.484
``ahb``        ``hsel``, ``haddr``, ``htrans``, ``hwrite``,   48    in   M5, M7  49.692 to 59.728
               ``hsize``, ``hwdata``, ``hready``
``rst_n``                                                     1     in   M7      56.464
``clk``                                                       1     in   M7      61.840
``scan``       ``scan_en``, ``scan_in``                       9     in   M5      61.932 to 63.084
``scan``       ``scan_out``                                   8     out  M7      62.032 to 63.376
``net2_req``   ``valid``, ``header``, ``data``, ``be``        193   in   M5, M7  73.884 to 96.924
``net2_req``   ``ready``, ``credit``                          2     out  M5, M7  96.976 to 97.068
``net2_ack``   ``valid``, ``source``                          9     out  M5, M7  73.308 to 97.168
``net3_req``   ``valid``, ``header``, ``data``, ``be``        193   in   M5, M7  98.076 to 120.828
``net3_req``   ``ready``, ``credit``                          2     out  M5      110.748 to 118.380
``net3_ack``   ``valid``, ``source``                          9     out  M5, M7  97.212 to 97.936
=============  =============================================  ====  ===  ======  ===================

The north edge (y = 908.55 um) carries 712 pins, 193 on M5 and 519 on M7.
Fill data is on M7 and the other next-level pins on M5, except
``next3_miss_entry``, ``next3_miss_sector`` and ``next3_miss_ready``, which
are on M7.

==============  =============================================  ====  ===  ======  ===================
port            signals                                        bits  dir  layers  x (um)
==============  =============================================  ====  ===  ======  ===================
``next0_fill``  ``valid``, ``entry``, ``beat``, ``data``       136   in   M5, M7  6.160 to 30.544
``next0_miss``  ``valid``, ``line``, ``sector``, ``entry``     40    out  M5      22.620 to 29.964
``next0``       ``miss_ready``                                 1     in   M5      28.380
``next0``       ``fill_ready``                                 1     out  M5      28.668
``next1_fill``  ``valid``, ``entry``, ``beat``, ``data``       136   in   M5, M7  30.684 to 55.120
``next1_miss``  ``valid``, ``line``, ``sector``, ``entry``     40    out  M5      31.260 to 38.028
``next1``       ``miss_ready``                                 1     in   M5      37.884
``next1``       ``fill_ready``                                 1     out  M5      32.556
``next2_fill``  ``valid``, ``entry``, ``beat``, ``data``       136   in   M5, M7  66.448 to 90.832
``next2_miss``  ``valid``, ``line``, ``sector``, ``entry``     40    out  M5      65.820 to 71.868
``next2``       ``miss_ready``                                 1     in   M5      71.724
``next2``       ``fill_ready``                                 1     out  M5      79.500
``next3_fill``  ``valid``, ``entry``, ``beat``, ``data``       136   in   M5, M7  96.208 to 120.592
``next3_miss``  ``valid``, ``line``, ``sector``, ``entry``     40    out  M5, M7  92.604 to 97.356
``next3``       ``miss_ready``                                 1     in   M7      94.864
``next3``       ``fill_ready``                                 1     out  M5      104.700
==============  =============================================  ====  ===  ======  ===================

The west edge (x = 0) and the east edge (x = 121.696 um) carry 480 pins
each, on M4 and M6. A bank's 238 command outputs are ``cmd_valid``,
``cmd_opcode``, ``cmd_set``, ``cmd_way``, ``cmd_beat``, ``cmd_write``,
``cmd_data``, ``cmd_be``, ``cmd_dest_valid``, ``cmd_dest_source``,
``cmd_dest_beat``, ``cmd_tag`` and ``cmd_sectors``.

=====  ============  =================================  ====  ===  ======  ===================
edge   port          signals                            bits  dir  layers  y (um)
=====  ============  =================================  ====  ===  ======  ===================
west   ``array0``    command outputs                    238   out  M4, M6  207.760 to 375.760
west   ``array0``    ``cmd_credit``, ``evict_done``     2     in   M6      288.592 to 289.936
west   ``array1``    command outputs                    238   out  M4, M6  611.920 to 780.060
west   ``array1``    ``cmd_credit``, ``evict_done``     2     in   M4, M6  693.136 to 694.092
east   ``array2``    command outputs                    238   out  M4, M6  207.760 to 375.852
east   ``array2``    ``cmd_credit``, ``evict_done``     2     in   M4, M6  288.592 to 289.740
east   ``array3``    command outputs                    238   out  M4, M6  611.920 to 780.060
east   ``array3``    ``cmd_credit``, ``evict_done``     2     in   M4      692.220 to 693.948
=====  ============  =================================  ====  ===  ======  ===================

``VDD`` and ``VSS`` are pins on the M9 straps over the whole die (see `Power
and bumps`_).

Clock
-----

``clk`` enters on M7 at x 61.840 um on the south edge. A trunk of BUFx12f
buffers runs up the spine (x about 60 um), with repeaters at y 121, 244 and
367 um, to a branch point in the middle channel at y 489 um. From there 15
branches run to a driver beside each partition's clock pin (x 56.6 um for the
west copies and 64.0 um for the east, at y 294 and 698 um) and to a tap for
each top region. The taps serve the south region, the middle channel, the
north region, each bank's segment of the outer strips and the last reset stage
of each bank. A branch to a near partition runs down to y 202 um and back up
to its pin, so that it matches the branch to the far partition. The branches
are built for equal wire length and buffer depth (the Karaganda-L2C
specification, section Top tree). Below its tap a region's registers hang from
a tree as deep as the partition's, and delay cells (BUFx2) only trim the
branches.

The drivers at the far partitions' clock pins (``clock_pin_u_bank1`` and
``clock_pin_u_bank3``) are RVT BUFx3 cells, while the near partitions'
drivers and the trunk are SLVT BUFx12f cells. The flow's ``TOP_ECO_MASTERS``
setting gives the far drivers their cell, so ``u_bank1`` and ``u_bank3``
take their clock about 8 ps later than ``u_bank0`` and ``u_bank2`` at SS and
about 1 ps earlier at FF (table below). The far banks' ack
credits reach them through the near partitions' feedthroughs and need that
margin, while every path out of the far partitions kept 32 ps or more (run
top-39). Keep both cells as they are when you re-time the block.

The branch point switches 214.3 ps after the edge at ``clk`` at SS, 169.8 ps
at TT and 147.3 ps at FF (late clock, sign-off timing reports of top-51). The
clock then reaches the top's registers as follows (the sign-off run's clock
arrivals, top-51):

======  ==============  ===========  ============  ============================
corner  earliest (ps)   mean (ps)    latest (ps)   earliest and latest pin
======  ==============  ===========  ============  ============================
SS      462.3           499.7        558.9         ``u_array3.cmd_write``,
                                                   ``g_scan[2].u_lockup_bank0``
TT      363.6           398.8        449.1         ``u_array3.cmd_write``,
                                                   ``g_scan[2].u_lockup_bank0``
FF      312.2           346.8        390.3         ``u_array3.cmd_write``,
                                                   ``g_scan[2].u_lockup_bank0``
======  ==============  ===========  ============  ============================

These are the 8,149 register clock pins of the top, the 140 spare flops
included. The earliest is a register of bank 3's data-array port, and the
latest a scan lockup latch behind bank 0's scan output. The sign-off run does not
list the arrival at the four partition clock pins. The flow's timer on the
routed top (``make clock-branches-top`` on top-51, late clock) gives them as:

======  ===========  ===========  ===========  ===========
corner  ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``
        (ps)         (ps)         (ps)         (ps)
======  ===========  ===========  ===========  ===========
SS      352.1        359.9        353.0        359.8
TT      283.9        286.6        285.0        286.8
FF      249.6        248.7        250.8        249.1
======  ===========  ===========  ===========  ===========

Behind its pin each partition adds the latency of its tree, which its timing
views of bank-51 give for a rising edge with 10 ps of slew:

======  =================================  =================================
corner  earliest register (ps)             latest register (ps)
======  =================================  =================================
SS      157.0                              191.3
TT      122.8                              148.6
FF      103.4                              128.7
======  =================================  =================================

The whole block therefore looks to you like a clock pin with about 500 ps of
insertion delay at SS. Balance the slice's tree to it as `Connecting the
ports`_ describes. In scan shift ``clk`` runs at 100 MHz with ``scan_en`` at
1. The shift-mode views are timed with ``scan_en`` free, so that the
registers behind clock gates are timed too.

The ``func`` SDC sets setup false paths on the links that carry scan data
alone: to the partitions' ``scan_in``, through their ``scan_out``, to the
``scan_out`` ports, and from each partition's last reset stage to the ``SI``
pins that follow it on a chain. An ``SI`` pin loads nothing while
``scan_en`` is 0, and the ``shift`` mode times these links at 10 ns
(Karaganda-L2C constraints, section Exceptions). Keep these exceptions when
you time the block's netlist inside the slice. Without them the reset
stages' scan links, which run up to 300 um around a partition, miss setup
by about 40 ps at 1 GHz (run top-39).

Reset sequence
--------------

Assert ``rst_n`` low for at least five cycles, on the same clock edge at the
block, the network senders, the data arrays, the next level and the AHB-Lite
master. ``rst_n`` is synchronous to ``clk`` and timed like any other input. A
sender or array that is reset later could see a credit, transfer or fill
from before the reset, which the block no longer knows about.

Call L0 the first edge of ``clk`` that samples ``rst_n`` low and H0 the first
that samples it high again.

1. The block follows ``rst_n`` four cycles late in both directions, because
   the reset passes four register stages on its way up the die. On L0 to L3
   its outputs may still carry traffic, which the neighbours, in reset
   themselves, ignore. From L4 to H3 every flop outside the AHB-Lite
   registers is in reset, and ``netN_req_ready`` and ``nextB_fill_ready``
   are low. The AHB-Lite registers are reset from the first stage: they are
   in reset from L1 to H0, and ``ahb_hreadyout`` is high on L2 to H1.
2. From H1 the AHB-Lite registers take address phases, so your master may
   start a transfer on the first edge after it leaves reset. Each data phase
   is held with ``ahb_hreadyout`` low until the walk ends. From H4 the rest
   of the block samples its inputs again, and each bank walks its 64 sets,
   one a cycle.
3. When every bank has ended its walk, STATUS.READY reads 1,
   ``netN_req_ready`` and ``nextB_fill_ready`` rise, and each network port
   receives its 64 credits as one pulse a cycle.
4. A sender may send in the cycle after its first credit pulse.

In the testbench's ``ahb`` run on RTL f95d15d the first credit pulse came on
H70, and the 64th therefore on H133. Wait for the first credit pulse, or poll
STATUS.READY, rather than counting cycles. An AHB-Lite access from H1 to the
end of the walk completes after the walk, with wait states.

After the reset CTRL reads 1 (COALESCE set), the counters read 0, the
valid and credit outputs are low, and the block holds twelve command credits for
each data array. A reset in the middle of traffic loses every request in the
block and its acknowledgement.

Power and bumps
---------------

Power enters through micro-bumps on M9 that your bump array provides. They
are not drawn in the block's layout. Each bump has a 16 um pad, and each rail
has a 40 um grid of bumps in three columns, with the VSS rows 20 um above
the VDD rows. The block's IR analysis feeds each rail at these bumps and
nowhere else, at three points along each strap of the rail under the pad
(552 points on VDD, 528 on VSS).

====  ============================  ====================  =====
rail  bump centres x (um)           bump centres y (um)   bumps
====  ============================  ====================  =====
VDD   20.848, 60.848, 100.848       10 + 40k, 10 to 890   69
VSS   20.848, 60.848, 100.848       30 + 40k, 30 to 870   66
====  ============================  ====================  =====

The bumps land on M9 straps 2 um wide that run the full height of the die,
VDD at x = 4 + 6n um (4 to 118) and VSS at x = 1 + 6n um (1 to 115). The M8
straps below them are 2 um wide and run across the die, VDD at y = 7 + 9n um
and VSS at y = 1 + 9n and 4 + 9n um, so two of every three are VSS. Via
stacks from M8 land on the partitions' M6 straps.

The 2% static drop of each rail is measured from the bumps, so the drop in
the package and bump array is the slice's. It is split between the levels,
0.4% for a partition from its M6 pins to its cells and 1.6% for the top from
the bumps to the partitions' pins. The drops below are at the typical 0.70 V
on the bench's workload.

=========  ====  =========  ======  =====  =======  ====================================
level      rail  drop (mV)  drop    share  result   worst node and run
=========  ====  =========  ======  =====  =======  ====================================
top        VDD   8.53       1.219%  1.6%   pass     ``g_ingress[1]``'s data-high FIFO
                                                    macro at (41.44, 27.456), top-51
top        VSS   7.11       1.015%  1.6%   pass     a clock buffer of the south region
                                                    at (115.236, 11.34), top-51
partition  VDD   2.13       0.305%  0.4%   pass     ``clkbuf_3_4__f_clk`` at (18.954,
                                                    285.39) in the partition, bank-51
partition  VSS   2.24       0.320%  0.4%   pass     the sector-dirty macro at (46.78,
                                                    155.232) in the partition, bank-51
sum        VDD              1.524%  2%     pass     top-51 and bank-51
sum        VSS              1.335%  2%     pass     top-51 and bank-51
=========  ====  =========  ======  =====  =======  ====================================

The split check (``make check-ir-split``) passes on both rails. The top's
analysis counts the partitions' current. Each of the four copies draws the
72.9 mW of the partition's own sign-off run on the sustained workload
(bank-51), which flows through the top's M9 and M8 to the copy's M6 straps,
besides the top's own cells and its twelve FIFO macros. The top's run thus
covers 403.0 mW at TT (top-51). The respin's figures are the same to within
0.1 mW and 0.001% (respin-top-51).

Partition copies and feedthroughs
---------------------------------

The partition views are delivered for a top level that is timed or rebuilt
from them. The top holds four copies of one partition layout, each 51.96 x
394.2 um. The near copies (``u_bank0`` west, ``u_bank2`` east) stand above the
south region, and the far copies (``u_bank1``, ``u_bank3``) straight above
them, beyond the middle channel of 9.96 um. The west copies are mirrored (MY)
with their origin at x 3.888 um, and the east copies stand upright at x 65.808
um. The near copies stand at y 90.24 um and the far copies at y 494.4 um. The
columns stand between an outer strip of 3.888 um on the west, a spine of 9.96
um and an outer strip of 3.928 um on the east. The pins of a partition's south
and north edges are on M5 tracks, and its clock, reset and scan pins are on
the inner edge at mid-height. Each copy passes two feedthrough buses from its
south edge to its north edge, and the top uses them as follows:

=========  ===============================  ===============================
copy       north-going (``ft_north_*``)     south-going (``ft_south_*``)
=========  ===============================  ===============================
near       the far bank's crossbar group    the far bank's acks, crossbar
           and its ack credits, from the    credit and ``init_done``, to the
           lane register and the ack        ack queues and the walk status,
           queues, bits [237:0]             bits [37:0]
far        the near bank's next-level miss  the near bank's next-level fill
           and fill ready, to its slice in  and miss ready, from its slice,
           the north region, bits [40:0]    bits [136:0]
=========  ===============================  ===============================

The bit maps are in the Karaganda-L2C interface, section Bank partition
ports. The top ties the inputs that no map uses low, each through a TIELOx1
cell in the middle channel or at the top of the spine beside its pin.

=====================  ========================  ====  ====================================
copy                   tied input                bits  open output beside it
=====================  ========================  ====  ====================================
near (bank0, bank2)    ``ft_south_in[136:38]``   99    ``ft_south_out[136:38]``
far (bank1, bank3)     ``ft_north_in[237:41]``   197   ``ft_north_out[237:41]``
=====================  ========================  ====  ====================================

That is 592 tie cells in top-51.

A far bank's crossbar group leaves the south region's lane register and
crosses the whole near partition and the middle channel in one cycle, about
450 um. The near partition's feedthrough is given 420 ps of that cycle at
SS, so the design's timing rests on the following. Do not change them:

- The copy that each instance is, its column and its orientation.
- The column origins, which lie on the 0.048 um M5 grid. The partition's
  width is a whole number of M5 pitches plus half a pitch, so a mirrored
  copy placed there keeps its M5 pins on the top's tracks. Its M3 tracks
  cannot line up as well, which is why no edge pin is on M3.
- The ties above, and the open outputs, which must drive no load.
- The hops across the middle channel. Each north pin of a near copy stands at
  the same x as the far copy's south pin that it meets, both on M5, and the
  wire between them is straight, with no buffer, register or logic.
- The bit maps. A field moved to another bit no longer meets its pin.
- The partition's pin budgets, which are set for the far copy's path, and the
  feedthrough arcs in its timing views at every corner. Time the top only
  with views that carry them.
- Nothing of the top runs over a partition. Every bus between the regions
  passes through a feedthrough.

Connecting the ports
--------------------

Every input is captured by a register inside the block and every output
leaves from one. The block is timed with a BUFx4 driving each input and
10 fF on each output. The flow puts a buffer or inverter between every port
and the block's logic, and the sign-off run finds no port without one. A
heavier load or weaker driver on your side is not covered by the views.

The port budgets are input and output delays in the ``func`` mode, counted
from the mean clock arrival at the block's registers, not from the ``clk``
pin. An input delay is the part of the cycle that your side uses after that
edge before the pin, and an output delay the part that your side needs after
the pin before the next edge. The minimum delays are 0. In the ``shift`` mode
each port has 4000 ps at the 10 ns period.

=======================  ==========================  ============  ============  ======================
interface                ports                       input delay   output delay  handshake
                                                     (ps)          (ps)
=======================  ==========================  ============  ============  ======================
network request          ``netN_req_*``              500           500           valid and ready, 64
                                                                                 credits per port
network acknowledgement  ``netN_ack_*``              \-            500           valid only, no ready
AHB-Lite                 ``ahb_*``                   550           550           AHB-Lite slave, 32
                                                                                 bits
data array               ``arrayB_*``                400           400           command valid with 12
                                                                                 credits, evict done
next level               ``nextB_*``                 450           450           miss valid/ready,
                                                                                 fill valid/ready
reset and scan           ``rst_n``, ``scan_en``,     500           500           none
                         ``scan_in``, ``scan_out``
=======================  ==========================  ============  ============  ======================

The mean arrival at each corner is the mean column of the table under
`Clock`_. The sign-off run takes the register nearest that mean as the
reference at each corner (top-51):
``g_ingress[1].u_ingress.port_header[25]`` at SS,
``u_coalescer.g_slot[2].data[53]`` at TT and
``g_ingress[0].u_ingress.head_entry[14]`` at FF. The registers on port
paths stay close to the mean:

======  ==========================  ============================  ==============
corner  sign-off, 3,086 registers   port clock check, 3,094       limit
                                    clock pins
======  ==========================  ============================  ==============
SS      38.3 ps from the mean       47.5 ps from a mean of        50 ps
                                    517.4 ps
TT      35.2 ps                     31.1 ps from a mean of        50 ps
                                    406.7 ps
FF      34.6 ps                     29.0 ps from a mean of        50 ps
                                    349.8 ps
======  ==========================  ============================  ==============

Both columns are of top-51. The port clock check (``make port-clock-top``)
reads the flow's extraction and SDC and takes the mean of the port
registers alone, so its mean at SS lies 17.7 ps after the sign-off's.

Balance the slice's tree so that your registers on these ports take their
clock at the block's mean arrival. Seen from the ``clk`` pin, give the block
its edge that much ahead of those registers. The block's latency changes by
152.9 ps from SS to FF, so a tree balanced at one corner leaves a difference
at the others, and that difference comes out of the budgets above. The
block's hold at its inputs was checked only for data that changes no earlier
than the mean edge, so a register on your side that is clocked earlier than
that eats into margin that nothing has measured.

At the outputs the sign-off run of top-51 measured these slacks against the
budgets:

===================  ========  ========  ========  ===========================
check                SS (ps)   TT (ps)   FF (ps)   worst port
===================  ========  ========  ========  ===========================
output setup slack   142.4     238.3     291.8     ``net3_ack_source[2]``
output hold slack    87.6      57.0      31.1      ``array1_cmd_data[72]`` at FF
===================  ========  ========  ========  ===========================

Input paths are part of the sign-off run's setup and hold, which pass at
all three corners. The least hold slack of the whole run is on an input,
3.8 ps at FF from ``net3_req_header[20]`` into
``g_ingress[3].u_ingress.port_header[20]`` (top-51), so a network sender
must not change its request before the block's mean edge. Flat timing
with the partitions' netlists leaves the port paths to the sign-off run. It
passes at SS and FF in both modes: setup +1.8 ps at SS and hold +6.1 ps at
FF (top-51 with bank-51), and setup +1.7 ps and hold +6.1 ps on the respin
(respin-top-51 with respin-bank-51).

The data-array ports of each bank leave from a port register in the outer
strip beside that bank (3.888 um wide on the west, 3.928 um on the east). A
read hit reaches the data-array port nine cycles after the request was
accepted, and hit or miss is known seven cycles after acceptance.

Credits
~~~~~~~

============================  =====  ==========================================
credit                        count  held after reset by
============================  =====  ==========================================
network request, per port     64     the block, which grants them to the
                                     sender after the walk
data-array command, per bank  12     the block, which spends one on each
                                     command
============================  =====  ==========================================

A network sender starts with no credit, may raise ``valid`` only while it
holds one, and spends one on each transfer. The data array returns one
``arrayB_cmd_credit`` pulse for each command that it has taken out of its
command buffer, which holds twelve commands. A bank spends the credit when a
group enters T1, so the loop takes 7 + N cycles, where N counts the edges from
the one on which the array takes the command to the one on which the block
samples its credit. The seven are the lookup stages from T1 to the command
register (three), the port register, the edge on which the array takes the
command, the credit input register and the counter. Twelve credits cover N up
to five, so an array that returns each credit within five cycles of taking
the command keeps one command a cycle flowing. With N at six a bank issues 12
commands in 13 cycles.

What the neighbours must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Network senders
  Keep to the credits and do not reuse a source value on a port while an
  earlier request with that source on that port is unacknowledged. Take an
  acknowledgement in every cycle, because the acknowledgement port has no
  ready.

Data array
  Hold a command buffer of at least twelve commands, perform commands in the
  order received, and return a credit for each. For an access, return the
  read beats to the ports named in ``dest_valid`` with their sources and
  beats, then perform the write. Write back the sectors of an evict to the
  next level and answer each evict with one ``evict_done`` pulse, in evict
  order, once the next level has accepted it.

Next level
  Answer every miss with the requested sector's two beats, tagged with the
  miss's entry. Beats of different misses may interleave in any order. Hold
  a fill beat until ``fill_ready``, and send no fill for a miss from before a
  reset. Accept the write-backs that the data arrays send.

AHB-Lite master
  Use 32-bit transfers to write the registers. The block does not answer
  with an error.

Scan
  Connect the eight chains at ``scan_in`` and ``scan_out`` on the south
  edge. Each ``scan_out`` bit leaves from a lockup latch that is transparent
  while the clock is low. The next block on the chain therefore takes the
  bit half a shift cycle late, which covers a difference in clock latency of
  up to half the 10 ns period.

Telling the revisions apart
---------------------------

The respin gives CTRL bit 1 a meaning, ATOMIC_ALONE, which keeps each atomic
out of the cross-port coalescer's groups (Respin changes, section Top
change). Software tells the revisions apart by writing the bit and reading it
back.

========  ==========================  ==========================================
revision  CTRL bit 1 after reset      CTRL bit 1 after a write of 1
========  ==========================  ==========================================
base      0                           0, the bit is reserved and reads 0
respin    0                           1, and atomics then form groups alone
========  ==========================  ==========================================

Write CTRL with 32-bit transfers, because a write of another size is
ignored. Read CTRL, write the value that you read with bit 1 set, read CTRL
again and write the first value back. The second read tells the revision,
and CTRL ends as it was on both. A write of 0x2 alone would clear COALESCE
on both revisions and leave ATOMIC_ALONE set on the respin. For the same
reason, write 0 to the reserved bits. A driver written for the base that
writes all ones to CTRL sets ATOMIC_ALONE on the respin, which changes its
grouping and GROUP_COUNT. A write takes effect from the cycle after its data
phase.

Only the top carries this bit. The partition's respin leaves CTRL as it is,
so a block with the respin partitions under a base top still reads 0 and
cannot be told from the base this way. The respin of the whole block is the
respin top over the four respin partitions, and only it reads the bit back.

The respin leaves every credit count and credit loop as it is, but it
changes latency and throughput for requests to a line whose fill has
started. Such a request waits until the line's miss-status entry retires,
which includes the victim's write-back up to ``evict_done`` and the service
of waiters whose port has no acknowledgement credit (Karaganda-L2C
interface, section Respin). The block sets no bound on the write-back, so
the wait lasts as long as your next level takes to accept it. Each waiting
group holds a wait-buffer slot, and five of them stop the bank for every
line, so a stream of requests to one line during a fill costs the whole
bank throughput. The added latency is given in the Karaganda-L2C interface,
section Latency in the respin.

What you must not change
------------------------

The figures on this page hold only for the block as it was built and
checked. Keep the following as they are:

- The orientation. Place the block in R0 alone. The edges face their
  neighbours only that way, the IR analysis and bump plan are for it, and
  the die width (121.696 um) is not a whole number of M5 pitches plus half a
  pitch, so a mirrored block would put its M5 pins off the M5 tracks.
- The origin on the slice's track grid. If the slice keeps the kit's track
  offsets from its own origin, place the block's origin on a multiple of
  0.192 um in x and in y, so that the pins on M4 to M7 stay on the tracks.
- The M8 and M9 straps. Feed the M9 straps from your bumps and do not cut,
  narrow or add to either grid over the block.
- The bump positions in the table under `Power and bumps`_. A bump that moves
  or goes missing leaves its straps fed from farther away, and the drop
  figures no longer apply.
- The keep-out. Apart from the bump pads on the M9 straps, nothing of yours
  enters the outline on any layer. Reach the pins from outside on their own
  layer. The block's DRC was checked alone, not with a neighbour abutted.
- The SDC budgets. The views and the block's timing closure assume the input
  and output delays under `Connecting the ports`_. A budget that leaves the
  block less of the cycle needs a new closure of the block.
- The scan ports' ties. Tie ``scan_en`` to 0, or hold it there from the
  test controller, in functional operation, because the function-mode views
  and the equivalence proof assume it. Leave the chain order and the lockup
  latches at ``scan_out`` as they are.
