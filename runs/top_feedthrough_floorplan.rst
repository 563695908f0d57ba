Top: floorplan and clock tree for the feedthrough partitions
============================================================

With the crossing buses routed through the partitions' feedthroughs, no
signal of the top needs to run over a partition. Each far bank stands
straight above its near bank in the same orientation, so that every
feedthrough hop across the middle channel is a short vertical wire. The top
keeps five kinds of place: the south region, the spine between the columns,
the middle channel, the north region and the two outer strips beside the
partitions' array pins. The runs below took the RTL of f95d15d through
placement, the clock tree and global routing with the flow of this change,
not yet committed (``make grt-top BUILD=build/h3 THREADS=6 TOP_THREADS=6``).

Outline
-------

``flow/l2c_port/config.mk`` reads the partition's size from its abstract
and derives the die from the widths and heights below. With the partition
of the working tree (51.95 x 394.2 um) the die is 119.948 x 908.55 um,
108,978 um2 against the goal of 111,500, at an aspect of 1:7.6.

==================  ============  =========================================
part                size (um)     reason
==================  ============  =========================================
outer strip         3.024 each    a port register (1.35 um) with a hold
                                  buffer or clock leaf in each row, at
                                  about 70% of the 2.59 um between the
                                  row's end taps
partition column    51.95 each    the partition's abstract
spine               10.0          clock trunk, reset and scan-enable trunks
south region        90.18         334 rows
partition row       394.2 each    the partition's abstract
middle channel      9.99          37 rows
north region        19.98         74 rows
==================  ============  =========================================

The near partitions start at the top of the south region, and each far
partition stands the middle channel above its near one, at the same x and
in the same orientation (west column MY, east column R0).
``flow/scripts/top_macros.tcl`` checks this after placing them and stops
where it does not hold.

Regions
-------

==================  =====================================================
region              cells
==================  =====================================================
south region        port registers, FIFOs, coalescer, crossbar with its
                    lane registers, ack queues, AHB-Lite, the near banks'
                    reset stages
north region        the four next-level slices ``u_next0`` to ``u_next3``
middle channel      the far banks' reset stages, the clock branch point,
                    spare groups, and the tie cells of the unused
                    feedthrough inputs
outer strips        ``u_array0`` to ``u_array3`` beside their bank's
                    array pins
spine               lockup latches, trunks, spare groups
==================  =====================================================

Synthesis leaves one tie cell for every tied input. The floorplan gives
each tied feedthrough input (the far banks' ``ft_north_in[237:41]`` and the
near banks' ``ft_south_in[136:38]``) a tie cell of its own on the row next
to its pin, in the region there. All 592 stand in the middle channel::

    Feedthrough ties beside their pins, middle_channel: 592

A net of a few pins that reaches an outer strip and other regions gives
its strip loads a buffer of their own at the strip's end nearest the
driver (``flow/scripts/top_long_wires.tcl``). The far banks' region resets
had drawn a branch across the partition beside the strip at the height of
the strip's reset register, on M6, where the partition leaves no track.

Clock tree
----------

The trunk runs unbranched from the clock port at the middle of the south
edge up the spine to the branch point in the middle channel, 490 um in four
stages. From the branch point one branch goes to each partition's clock
pin and one to a tap in each of the top's regions. The partition, south and
north branches all have 430 um of wire in four stages: a branch shorter
than that runs on past its end along the spine and comes back. Each strip
branch runs along the channel and down or up its strip, and gets the stages
that stand for the partition's own tree. Each tap drives a root for its
ungated registers and one for its clock gates, and the tree builder works
under the south and north roots. The strips are clocked by hand, with
repeaters every 60 um and a leaf for every 16 sinks.

After the tree, ``flow/scripts/top_clock_balance.tcl`` reads the latency
behind the partition's clock pin from its slow view, adds stages to each
region branch whose latest group is early, then stages at the earlier root
of each tap, and trims with delay cells, at most 40 ps a branch. You can
read each branch against the partitions' registers at one corner with
``make clock-branches-top TOP_CLOCK_CORNER=slow`` (or ``fast``).

The registers' clock arrival fell from about 806 ps to 543 ps at SS. The
partition's shorter tree (270.7 ps behind its pin before, 178.6 ps now)
accounts for 92 ps of that, and two changes for the rest:

- Every clock gate is copied for each group of at most 12 registers, at
  the group's middle (508 copies). With one ICGx1 for 192 registers, the
  gate drove 20 fF at 320 ps of slew, and the tree under it took 150 to
  180 ps at SS, which left the ingress registers up to 78 ps behind the
  partitions' registers.
- The trunk, branches and tree are built of SLVT buffers. A BUFx12f stage
  of about 120 um took 59 ps at SS in RVT and 43 ps in SLVT.

The balance of ``top-21`` at SS::

    Clock balance: target 542.4 ps, 178.6 ps behind the latest partition pin
    Clock balance: clock_pin_u_bank0 at 363.8 ps, 4 stages
    Clock balance: clock_tap_south_region, 4 stages, registers at 540.4 ps on average (-2.0)
    Clock balance: clock_tap_north_region, 9 stages, registers at 563.8 ps on average (+21.3)
    Clock balance: clock_tap_array_strip_0, 6 stages, registers at 559.1 ps on average (+16.7)
    Clock balance: 51 buffers added

and ``make clock-branches-top`` on its tree, each branch's mean against the
partitions' registers:

=================  ================  ================
branch             SS (aim 542.8)    FF (aim 381.3)
=================  ================  ================
south region       -3.5              +9.0
north region       +23.2             +8.0
strips 0 to 3      -2.7 to +4.6      -24.2 to -21.4
middle channel     +4.7              -3.1
=================  ================  ================

Runs
----

``top-18`` placed the floorplan around the partition as it then stood in
the working tree (49.95 x 367.2 um), whose feedthrough pins were still on
its inner edge. Its tree had the matched branches but one gate per enable
(ICGx4, moved to the middle of its registers). The global route could not
cross the spine beside the near banks::

    [WARNING GRT-1285] 1597 nets must cross the edge of the area from (52.4, 90.6)
    to (63.3, 456.6) um, but at these settings the router counts 1193 tracks across it

``top-19`` took the partition with its feedthrough pins on the south and
north edges (51.95 x 394.2 um), the gate copies and the SLVT tree. The
partition's views for placement came from its placement, and those from
the tree on from its clock tree stage (``make views-top-early
TOP_BANK_STAGE=4_cts TOP_EARLY_VIEWS=build/h3/bank/abstract_cts``, then
``BANK_VIEWS`` pointing there), because the partition's own global route
still stops on one overflowing gcell. Its global route left 41 tracks over,
38 of them across the far west partition at y 700 to 720 um. ``top-20``
widened the strips to 3.996 um and left 85 tracks, at the same height
across both far partitions, so the strips' width was not the cause: all
the overflow sat on five nets, 73 tracks of it on the far banks' region
resets (``_26258_`` and ``_26347_``), which serve the channel, the north
region and the strip's reset register at mid-height. ``top-21`` gave those
strip loads their own buffer, which left 2 tracks. ``top-22`` raised the
south region to 94.77 um and still left 2, at other places (the spine's
foot at the west near bank's feedthrough pins, 6 wires for 5 tracks, and
the pin access to ``u_bank0/scan_in[1]``), so the flow keeps 90.18 um.

===============================  ===============  ========  ========  ========
figure                           top-17           top-18    top-19    top-21
===============================  ===============  ========  ========  ========
die (um2)                        97,419           99,083    108,978   108,978
setup at placement, SS (ps)      n/a              0.0       -112.4    -141.3
setup after the tree, SS (ps)    -107.8           -1,098.3  -270.6    -247.6
hold after repair (ps)           -34.5            3.1       8.1       1.5
register clock arrival, SS (ps)  750 to 817       806       543       542
port registers off mean, SS      208.8 (top-16)   116.9     53.5      79.1
port registers off mean, FF      n/a              116.5     71.5      97.1
hold buffers                     28,351 (top-15)  23,055    19,440    19,957
cells after the tree             71,084           59,004    48,582    49,063
global route overflow (tracks)   1,565            4,648     41        2
===============================  ===============  ========  ========  ========

Figures of ``top-17`` and older come from the top's earlier records. The
port-register figures of ``top-18`` were read on a tree built by the same
scripts on its placement, and those of the later runs come from ``make
port-clock-top`` on their tree stage.

Paths of the far banks in ``top-21``, tree stage, one corner loaded at a
time:

=============================================  =========  =========
path                                           SS (ps)    FF (ps)
=============================================  =========  =========
crossbar lane to far bank 1, setup             +139.3     +420.3
crossbar lane to far bank 3, setup             +125.8     +416.2
far bank 3 crossbar credit to its counter      -247.6     +92.6
far bank 1 acks to the ack queue, setup        +19.3      +353.0
next-level fill to near bank 0, setup          +124.5     +450.6
near bank 0 fill ready to the north region     +2.5       +354.6
crossbar lane to far bank 1, hold              +428.0     +269.2
=============================================  =========  =========

Open
----

- The global route of ``top-21`` leaves 2 tracks over in the south region
  (x 70 um, y 46 and 76 um, 22 wires for 23 tracks and 14 for 13). No
  detailed route was started.
- The west column cannot put its pins on the top's tracks. The partition
  now has south and north pins on both M3 and M5, and a mirrored copy can
  meet the tracks of only one of them (M3 at 0.009 + 0.036 n, M5 at
  0.012 + 0.048 n): ``place_macro`` stops with MPL-0005. The floorplan then
  places the west copies with their M3 pins on the tracks and warns
  (FLW-0077), which leaves their M5 pins off the tracks. The partition
  needs its edge pins on one vertical layer, or pins whose mirrored places
  also fall on the tracks of their layer.
- 19,957 hold buffers were added after the tree, 41% of the top's cells
  against the aim of 10%. On a tree of ``top-19`` built by the same scripts,
  4,029 endpoints missed hold before repair: 2,971 at ports, 835 at FIFO
  macro inputs and 223 others. Every input and output is budgeted at 0 ps
  minimum from a reference register at the mean arrival, with no common
  path credited, so the 5% derates on about 545 ps of latency ask about
  100 ps of every input path (``next0_fill_data`` -103 ps,
  ``net0_req_data`` -99 ps). The FIFO macros need 50 ps of hold, and their
  clock pins stand about 80 ps behind their buffer. Raising the ports'
  minimum budgets is a matter for the constraints.
- The far bank's crossbar credit misses by 247.6 ps at SS and 35.3 ps at
  TT: 480 ps from the far bank's clock pin to ``xbar_credit``, 402 ps
  through the near bank's feedthrough, and 428 ps in the top, 233 ps of it
  in one buffer that drives the wire from the near bank's south edge to
  the counter in the crossbar.
- Port registers are 79.1 ps off their mean at SS and 97.1 ps at FF
  (limit 50). The latest are AHB-Lite registers (``u_ahb.hrdata[8]`` at
  634 ps at SS). The repair after the tree places about 20,000 hold
  buffers among the registers, and legalizing them moves registers away
  from the leaves the tree builder gave them: in ``top-22`` one leaf of
  41 registers reached 227 ps of slew at ``u_ahb.group_count[31]``. At
  FF the strips' added stages leave them 21 to 24 ps early.
- 1,313 of 8,165 register and macro clock pins are over 60 ps of slew at
  TT on the tree stage's estimate, and the FIFO macros' clock pins reach
  178 ps. This needs a check on the routed layout.
- ``scan_en`` is now timed in one cycle, and its wires to the far banks'
  pins miss setup by 136 ps at SS after the tree.

Commits
-------

The runs of this record were made on working-tree states of RTL f95d15d; the scripts and settings of ``top-21`` landed in commit 36eef8c.
