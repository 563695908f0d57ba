Karaganda-L2C integration notes
===============================

You place ``l2c_port`` as one hard block in the strip between the two halves
of an L2 slice's data array. It is 121.696 um wide and 908.55 um tall,
runs on the fabric clock alone, and has one synchronous reset. The network and
AHB-Lite ports are on the south edge, the next level on the north edge, and
each bank's data-array port on the long edge that faces its array. The
behaviour at every port and register is specified in the Karaganda-L2C
interface. This page says what you receive and what the slice must provide.

Views delivered
---------------

Two revisions are delivered, the base and a metal-only respin. Each is
handed off once it is signed off at every level; the README gives where
each level stands.

===============  ====================================  =======================
view             content                               levels
===============  ====================================  =======================
GDS              full layout with the SRAM macros      top
                 merged
LEF              abstract with pins, obstructions and  top, partition
                 power pins
Liberty          timing model at SS (0.63 V, 100 C)    top, partition
                 and FF, functional and scan shift
netlist          gate-level Verilog                    top, partition
SPEF             extracted parasitics at SS and FF     top, partition
SDC              constraints for ``func`` and          top, partition
                 ``shift``
===============  ====================================  =======================

The respin changes M2 and above only. Its device, contact and M1 layers are
identical to the base, which an XOR of those layers shows. Its pins and
outline do not move, and the LEF stays the same. Its Liberty, netlist and SPEF
are delivered again. Software can tell the revisions apart by writing 1 to
CTRL bit 1 and reading it back, because the base reads 0 there.

Timing through the SRAMs rests on the kit's typical-only macro Liberty with a
10% derate, so those arcs in the views are estimates.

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

Place the block upright, so that the west edge faces the data-array half that
holds banks 0 and 1. Put each bank's array pins straight across from the
block's pins for that bank, because the 400 ps budget leaves little for a
long wire on your side.

The block uses every layer inside its outline. Signals run on M2 to M7 and
M8 and M9 carry power, so no slice route may cross it. Top-level pins are on
M5 and M7 along the south and north edges and on M4 and M6 along the long
edges.

Power enters through micro-bumps on M9. Each rail's bumps are on a 40 um
pitch, staggered with the other rail. The block's static IR budget of 2% of
the supply is measured from its bumps, so the drop in the package and bump
array is the slice's.

Connecting the ports
--------------------

Every input is captured by a register inside the block and every output
leaves from one. The block is timed with a BUFx4 driving each input and
10 fF on each output. Input delay is the part of the cycle that your side
uses before the pin, and output delay the part that your side needs after it.

=======================  ===================  ==========  ======================
interface                ports                in / out    handshake
                                              delay (ps)
=======================  ===================  ==========  ======================
network request          ``netN_req_*``       500 / 500   valid and ready, 64
                                                          credits per port
network acknowledgement  ``netN_ack_*``       500 / 500   valid only, no ready
AHB-Lite                 ``ahb_*``            550 / 550   AHB-Lite slave, 32
                                                          bits
data array               ``arrayB_*``         400 / 400   command valid with 8
                                                          credits, evict done
next level               ``nextB_*``          450 / 450   miss valid/ready, fill
                                                          valid/ready
clock, reset, scan       ``clk``, ``rst_n``,  500 / 500   none
                         ``scan_*``
=======================  ===================  ==========  ======================

N is the network port (0 to 3) and B the bank (0 to 3).

The data-array ports of each bank leave from a port register in the outer
strip, 3.888 um wide, at the block edge beside that bank. A read hit
reaches the data-array port nine cycles after the request was accepted, and
hit or miss is known seven cycles after acceptance.

Clock
-----

``clk`` enters at the middle of the south edge. The block's clock latency from
the port to its registers is in its Liberty view. Balance the slice's clock
tree to the block's port with that latency, so that the budgets above hold
at the neighbours' registers. In scan shift ``clk`` runs at 100 MHz with
``scan_en`` at 1. The shift-mode views are timed with ``scan_en`` free, so
that the registers behind clock gates are timed too.

Partition copies and feedthroughs
---------------------------------

The partition views are delivered for a top level that is timed or rebuilt
from them. The top holds four copies of one partition layout, each
51.96 x 394.2 um. The near copies (``u_bank0`` west, ``u_bank2`` east) stand
above the south region, and the far copies (``u_bank1``, ``u_bank3``)
straight above them, beyond the 10 um middle channel. The columns stand
between outer strips of 3.888 um and a spine of 9.96 um. The west
copies are mirrored (MY). Every pin of a partition's south and north edges
is on an M5 track, and its clock, reset and scan pins are on the inner edge
at mid-height. Each copy passes two feedthrough buses from its south edge to
its north edge, and the top uses them as follows:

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
ports. The top ties the inputs that no map uses low: ``ft_north_in[237:41]``
of each far copy and ``ft_south_in[136:38]`` of each near copy. The outputs
beside them (``ft_north_out[237:41]`` of a far copy and
``ft_south_out[136:38]`` of a near copy) are left open.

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
  exactly the x of the far copy's south pin that it meets, both on M5, and
  the wire between them is straight, with no buffer, register or logic.
- The bit maps. A field moved to another bit no longer meets its pin.
- The partition's pin budgets, which are set for the far copy's path, and the
  feedthrough arcs in its timing views at every corner. Time the top only
  with views that carry them.
- Nothing of the top runs over a partition. Every bus between the regions
  passes through a feedthrough.

Reset sequence
--------------

Assert ``rst_n`` low for at least five cycles, on the same clock edge at the
block, the network senders, the data arrays, the next level and the AHB-Lite
master. A sender or array that is reset later could see a credit, transfer or
fill from before the reset, which the block no longer knows about.

1. The block follows ``rst_n`` four cycles late in both directions, because
   the reset passes four register stages on its way up the die. For those
   four cycles after ``rst_n`` falls its outputs may still carry traffic,
   which the neighbours, in reset themselves, ignore. Then, until four cycles
   after ``rst_n`` rises, the block accepts no transfer: ``netN_req_ready``
   and ``nextB_fill_ready`` are low, and ``ahb_hreadyout`` is high.
2. Each bank then walks its 64 sets, one a cycle.
3. When every bank has ended its walk, STATUS.READY reads 1,
   ``netN_req_ready`` and ``nextB_fill_ready`` rise, and each network port
   receives its 64 credits as one pulse a cycle.
4. A sender may send in the cycle after its first credit pulse.

The whole sequence takes about 70 cycles. Wait for the first credit pulse,
or poll STATUS.READY, rather than counting cycles. An AHB-Lite access during
the walk completes after it, with wait states.

A reset in the middle of traffic loses every request in the block and its
acknowledgement, and returns CTRL and the counters to their reset values.

Credits
-------

============================  =====  ==========================================
credit                        count  held after reset by
============================  =====  ==========================================
network request, per port     64     the block, which grants them to the
                                     sender after the walk
data-array command, per bank  8      the block, which spends one on each
                                     command
============================  =====  ==========================================

A network sender starts with no credit, may raise ``valid`` only while it
holds one, and spends one on each transfer. The data array returns one
``arrayB_cmd_credit`` pulse for each command that it has taken out of its
command buffer. The block keeps three cycles of that loop itself (its command
register, its port register and the credit input register), so an array that
returns each credit within five cycles of the command keeps one command a
cycle flowing.

What the neighbours must do
---------------------------

Network senders
  Keep to the credits and never reuse a source value on a port while an
  earlier request with that source on that port is unacknowledged. Take an
  acknowledgement in every cycle, because the acknowledgement port has no
  ready.

Data array
  Hold a command buffer of at least eight commands, perform commands in the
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
  Use 32-bit transfers to write the registers. The block never answers with
  an error.

Scan
  Connect the eight chains at ``scan_in`` and ``scan_out`` on the south edge.
  Every ``scan_out`` bit leaves from a lockup latch that is transparent while
  the clock is low. The next block on the chain therefore takes the bit half
  a shift cycle late, which covers a difference in clock latency of up to
  half the 10 ns period.
