Top: scan chains and spare groups at placement
==============================================

``flow/scripts/top_scan_stitch.tcl`` puts the top's own scan flops on the
eight chains, ahead of chain i of ``u_bank0``, and
``flow/scripts/top_spares.tcl`` adds the top's spare groups. The stitch
script sources the spare script first, so that the spare flops join the
chains too. Both run after the first global placement, as the bank's do.
They are not yet hooked into ``flow/l2c_port/config.mk``, because every
placement with them missed the top's setup target (see Timing below). To
run them, add these settings to the top's config, or give them on the make
command line:

===================================  ======================================
setting                              value
===================================  ======================================
``POST_GLOBAL_PLACE_SKIP_IO_TCL``    ``$(TOP_FLOW_DIR)/scripts/top_scan_stitch.tcl``
``SCAN_CHAINS``                      8
``SCAN_INVERTER``                    ``INVx1_ASAP7_75t_R``
``TOP_SCAN_FIRST_BANK``              ``u_bank0``
``TOP_SCAN_ENABLE_BUFFER``           ``BUFx4_ASAP7_75t_R``
``TOP_SCAN_ENABLE_FANOUT``           32
``TOP_SPARE_SHARE``                  0.04
``TOP_SPARE_FLOPS``                  2
===================================  ======================================

Chains
------

The RTL joins ``scan_in[i]`` straight to ``u_bank0/scan_in[i]``. The stitch
cuts that connection and puts a segment of the top's flops between them.
The south region is taken in bands of ten rows that snake east and west,
and chains 0 to 3 take its lower bands. Each column (near strip, middle
channel, far strip, north region) has two chains that take its flops in
turn. Each runs up the column on every other flop of its own and comes back
down on the rest, after the upper south bands on its own side, so that both
of its ends stay near the south region. A first version cut one tour of
the die into eight pieces, which left scan wires from the north region to
the south, and the placement of that version failed at a scan input
(-358 ps). Segments have an even length where the count allows, because
every SDFH stage inverts, and the odd one ends in an inverter. Each spare
group's two flops go into the chain ahead of the nearest chain flop in
the same region or straight above or below the group, since a scan wire
across a partition can take no repeater. The outer strips' groups thus
join chains that come up from the south region.

The scan enable gets one BUFx4 for each run of 32 flops along the same
tour in each region (296 buffers). The trunk step then drives these
buffers up the spine, and no flop is left on the port's own net.

The chain trace and shift of ``make scan-shift-top``, on the placed top's
netlist and the finished bank's netlist, passed::

    scan_shift: chain 0 flops 5250 inversions 0
    ...
    scan_shift: chain 7 flops 5294 inversions 0
    scan_shift: l2c_bank: 8099 of 8099 scan flops on a chain
    scan_shift: l2c_port: 9213 of 9213 scan flops on a chain
    scan_shift: PASS l2c_port, 8 chains

The top's segments hold 1,133 to 1,140 of its own flops and the full chains
5,166 to 5,294. The segment into ``u_bank0`` has no lockup latch, so its
hold is settled by the tree's hold repair.

Spare groups
------------

Group centers are chosen so that a group comes within 27 um of every point
of every row, which leaves 3 um of the 30 um reach for the cells' own size.
That gives 11 groups in the south region, 2 in the middle channel, 4 in the
north region, 16 in the spine and 32 in the outer strips. Each group is
placed on legal sites inside the region it serves, fixed and added to that
region's fence, before the rest is placed again around it. Every group
holds two scan flops (D tied low, on the clock net for the tree) and a set
of NAND2, NOR2, INV, AOI22, OAI22, XOR2 and BUF on one tie cell. The spine
groups take nine sets each, because the spine has free rows and the regions
then keep their placement. The 9 groups within a reach of ``u_coalescer``
or ``u_ahb`` have SLVT gates.

``scripts/check_spares.tcl`` reads no LEF for the partitions, so it cannot
read the top's DEF as it stands. With the bank's LEF read ahead of the DEF,
it gave on the placed top::

    Cells: 28502, 5331.2 um2; spares: 65 groups, 207.8 um2
    pass  spare share 3.90% of cell area (at least 3%)
    Farthest cell from a group: _41241_ at 23.2 um
    pass  0 cells farther than 30 um from a spare group

Every group holds every kind. Its 130 spare flops fail "on a clock leaf",
because the top has no clock tree yet. A spare flop that is moved to its
leaf after the tree will pass.

Timing
------

Timing is the stage report's, at SS with ideal clocks. The settings above
were given on the command line, and the bank's views were those of the last
clean placement. In every run with the new scripts, setup repair after
detailed placement kept none of its changes, so the repair's buffers (about
7,000 in ``top-08``) are missing and the worst paths are the same unrepaired
paths in the south region (``u_coalescer.leader`` to
``g_ingress[2].u_ingress.read_pointer``). The same happened with the current
RTL and no new scripts (``top-12``). Only the netlist of RTL 9b4b610 without
them gave a kept repair.

======  ==========  ============================================  =========  ==========  ======
run     RTL         scan and spares                               WNS (ps)   TNS (ps)    cells
======  ==========  ============================================  =========  ==========  ======
top-08  9b4b610     none (run again, same figures)                -42.2      -264.4      33,417
top-09  9b4b610     chains only                                   -350.0     -17,013     27,681
top-10  9b4b610     spares, then chains after the last placement  -316.7     -20,396     29,151
top-11  9b4b610     as committed                                  -317.6     -17,745     29,213
top-12  77e1e79     none                                          -264.9     -32,013     27,314
top-13  77e1e79     as committed                                  -332.3     -45,908     29,214
======  ==========  ============================================  =========  ==========  ======

The runs without spares, without the scan enable's buffers (not listed,
-353.5 ps) and with the spares' area moved into the spine all lost the
repair too. Before the hooks go into the config, the repair after placement
must be made to hold for both netlists. The next step is to find the path
that undoes it when the whole design is timed again, and to set the repair
so that it goes on where some ends are out of reach.

Not checked
-----------

Hold on the scan paths, the spare flops on their clock leaves and the
routed scan wires wait for the clock tree. No sign-off run was made.

The repair holds (top-14)
-------------------------

The repair's own summary named the cause: with one end out of reach, it took
the whole target to be out of reach at the pace of its first steps and kept
none of its changes (every row of its table marked as taken back).
The layout program's repair settings for the top now go on closing the ends
within reach and price speed at 10% of area a percent of period
(``tools/top_repair_settings.tcl``). With the scan stitching and spare groups
hooked in, on a netlist of the top's working RTL during the reset rework
(not a commit), the placement then met setup everywhere but on the reset
port's path:

======  ======================================  =========  ==========
run     repair settings                         WNS (ps)   TNS (ps)
======  ======================================  =========  ==========
top-13  stock                                   -332.3     -45,908
(same)  stock, same netlist as top-14           -486.7     -59,313
top-14  close the reachable ends, speed at 10%  -14.4      -26.3
======  ======================================  =========  ==========

Once the reset rework (da34c94) took ``rst_n`` off the far regions' paths,
every placement of the frozen RTL met setup with ideal clocks (+64.9 to
+83.3 ps, reset paths +166 to +262 ps).
