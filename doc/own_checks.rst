Own checks
==========

The sign-off command judges each level on its own. A few targets of the
Karaganda-L2C requirements (sections Targets and Verification and sign-off)
lie outside what it measures, so the project checks them with short scripts
of its own. Each script reports its progress, ends with a ``PASS`` or
``FAIL`` line and exits non-zero on a failure. A missing input, a line that
cannot be read, a crash or a run past the time limit (``CHECKS_TIME_LIMIT``,
one hour) is a failure.

You run them all with ``make own-checks``, which runs every check even after
one fails and lists the failed ones at the end. ``make test-own-checks`` runs
each script on its bad input in ``tests/cases/`` and expects the failure.

Checks
------

=====================  ==================================  ============================================
target                 script                              what passes
=====================  ==================================  ============================================
``scan-shift-bank``    ``scripts/scan_shift.sh``           every chain of the final netlist shifts a
                                                           pseudo-random pattern through unchanged
``scan-shift-top``     ``scripts/scan_shift.sh``           the same at the top, over the four
                                                           partitions
``xcheck-bank``        ``scripts/xcheck.sh``               no control output is unknown after reset,
                                                           on the synthesized and the final netlist
``xcheck-top``         ``scripts/xcheck.sh``               the same at the top
``flat-timing``        ``scripts/flat_timing.tcl``         setup and hold met at the slow and fast
                                                           corner in both modes, timed flat across
                                                           the hierarchy
``shift-hold-bank``    ``scripts/shift_hold.tcl``          every scan hop and chain end meets setup
                                                           and hold at both corners with ``scan_en``
                                                           free, and every scan cell has a clock
``shift-hold-top``     ``scripts/shift_hold.tcl``          the same at the top, over the partitions'
                                                           timing views
``check-slvt``         ``scripts/check_slvt.tcl``          SLVT at most 35% of the cells at each level
``check-channels``     ``scripts/check_channels.tcl``      partition utilization at most 54%, channels
                                                           between partitions at most 10 um
``check-ir-split``     ``scripts/check_ir_split.tcl``      static IR drop per rail at most 0.4% in the
                                                           partition, 1.6% at the top and 2% in sum
``check-spares``       ``scripts/check_spares.tcl``        on each level and revision as delivered,
                                                           unused spare gates and flops at least 3%
                                                           of the cell area, every group holding each
                                                           spare kind that no change used up, and
                                                           every cell within 30 um of a group
=====================  ==================================  ============================================

Inputs are read from ``build/`` and never written there. The results go to
``build/checks/``. Every input path is a make variable, so you can point a
check at another stage, for example
``make scan-shift-bank SCAN_BANK_NETLIST=build/bank/results/asap7/l2c_bank/base/3_place.v``.

Scan shift
----------

The script first traces the chains in the netlist (``tests/scan/scan_chains.tcl``).
It follows each ``scan_in[i]`` through buffers, inverters, lockup latches and
scan flops to ``scan_out[i]``, and into a partition instance through its own
netlist. The trace fails on a broken or forked chain, on a scan flop that is
on no chain, and on a chain that inverts its data, which happens when an odd
chain lacks its closing inverter. The chain lengths for the testbench come
from this trace.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en`` high and
clocks at 100 MHz from all-X. It shifts the chain length plus 256 bits into
each chain and compares every bit at ``scan_out`` with the one sent a chain
length earlier. The output is strobed late in the cycle, because a lockup
latch at a partition's scan output passes its bit only while the clock is
low. Sequential cells are the project's own models with a 1 ps clock-to-output
delay, so a zero-delay clock tree cannot race. At the top the top netlist is
simulated with the bank netlist under each of the four instances.

X check
-------

The testbench (``tests/xcheck/xcheck_tb.sv``) starts from all-X with the
clock running and ``rst_n`` low for 16 cycles, then holds every input idle
(``ahb_hready`` high, the rest low) for 400 cycles, which covers the walk of
the 64 sets. A control output is every output whose name contains
``valid``, ``ready``, ``credit``, ``init_done``, ``hreadyout`` or ``hresp``.
Each must be known at every cycle after the reset ends. The testbench prints
the first unknown cycle of each failing output and the final value of every
control output.

Flat timing
-----------

Each corner and mode runs in a session of its own, so that a report holds
one corner alone. The session reads the corner's libraries, the top netlist
and the bank netlist, links the top over the four instances, and reads the
top's parasitics and each copy's with ``read_spef -path u_bankN``. The mode's
SDC from ``constraints/`` is read with the clock tree taken as built, and the
parasitics are read once more after it, because its ``set_load`` leaves the
nets timed without them. The target runs both corners in both modes and
fails if any of the four sessions has a negative slack, misses an input or
ends without its result line.

Each level's netlist and parasitics are taken as a pair. They come from the
level's sign-off run (``layout/final.v`` with ``parasitics/SS.spef`` and
``FF.spef``) where that run is not older than the flow's final stage, and
from the flow's ``6_final.v`` and ``6_final.spef`` otherwise. The kit has one
set of extraction rules, so the flow's one SPEF serves both corners.

Two statements of the top's SDC need a translation in the flat netlist,
and the session applies them after reading the SDC. The SDC's setup
exceptions to a partition's ``scan_in`` pins name an endpoint at the top,
but flat those pins are hierarchical and end no path, so the session applies
each such exception through the same pins instead. Without that, the
function mode timed the lockup latches' scan-in paths into the partitions'
first flops at half a cycle (-315.5 ps on top-37). The port budgets count
from the mean clock arrival of the layout's own registers, which flat takes
in the partitions' registers and so picks another reference register than
the top's sign-off does (the array tag outputs read -11.3 ps of hold at FF
against +34.1 ps there). The session therefore leaves every path from an
input port or to an output port to the top's sign-off, which times them on
the same netlist and parasitics, and times every path between registers
across the hierarchy.

``make flat-timing-bank`` times the partition alone with its own SDCs, which
you can use before the top is routed.

Shift timing
------------

Held at 1, ``scan_en`` stops the edge of every ASAP7 clock gate in the
timer, so every flop behind a gate has no clock. Held at 0 in the functional
mode, it turns the SI checks off. The sign-off shift mode therefore leaves
``scan_en`` free, and the sign-off command times every scan hop in it. This
check stays as the project's own view of the same paths: it reports the
unclocked cells, the scan hops and the chain ends in one table per corner,
and it also runs on a layout that the command has not yet judged.

``scripts/shift_hold.tcl`` times each level's final layout with ``scan_en``
free. At each corner it reads the same netlist and parasitics as the flat
timing, then the shift mode's SDC (10 ns period, 30 ps of setup and 8 ps of
hold uncertainty, 5% OCV), and frees ``scan_en`` with
``unset_case_analysis``, so that both values reach every clock gate and scan
flop. It runs in OpenROAD's own timer, which is the one that the sign-off
command times the modes in. The session reports the following at each
corner:

* the scan cells (flops with an SI pin, and lockup latches) without a clock,
  first with ``scan_en`` as the shift mode sets it and then with it free
* setup and hold slack at every scan hop (each SI pin)
* the same at every chain end (lockup latch inputs, partition scan inputs
  and the level's ``scan_out`` ports)
* the worst setup and hold paths from ``scan_en``

Every endpoint's setup and hold slack is listed in
``build/checks/shift_hold/LEVEL_CORNER.endpoints``. The check fails on a
negative slack, on a scan cell without a clock once ``scan_en`` is free, on
a scan hop or chain end without any check, and on a missing input. At the
top, the partitions are read as their timing views
(``build/bank/abstract/l2c_bank_slow.lib`` and ``l2c_bank_fast.lib``), so
their own shift paths are checked by ``shift-hold-bank``.

Utilization and channels
------------------------

Utilization is measured as the floorplan defines it: cells and taps without
fill and decap, plus macros, over the core. The check reads the placed
partition (``3_place.def``), because the outline is sized at placement and
the clock tree, hold buffers and spare groups add cells later. Channels are
measured between every two partitions that face each other along a side in
the top DEF, which covers the spine and the middle channel. The partition's
outline is taken from its own DEF and turned with each instance.

Spare cells
-----------

The script reads a level's final DEF, with the partition's abstract at the
top, and sorts the cells named ``spare_<group>_*`` into their groups. A spare
that a metal change has wired, a gate with an input or a flop with its D
input on a net that no tie cell drives, counts as a design cell, so on a
respin only the spares still free are counted. Tap, fill and decap cells
are not counted. It checks the spare share of the cell area, that every
group holds each spare kind and its flops sit on a clock leaf and a scan
chain, and the distance from each design cell to the nearest group's box.
A kind that a change has used up in a group is noted, not failed, because
the group held it in the base.

IR split
--------

The script reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` of each level,
as the grid analysis writes them. The partition's come from its sign-off run
(``build/signoff/l2c_bank/ir/``), the top's from its sign-off run or, before
that, from ``scripts/ir_top.tcl`` (``build/top/ir/``). The drop of a power
rail is the supply (0.70 V) less its lowest node, and that of a ground rail
is its highest node.

Results
-------

These figures were measured by the own checks of the release 1.2 run
(``make signoff`` in a clean clone of dc436a6), on the partition of run
``bank-51`` and its respin and on the routed top of run ``top-51`` and its
respin, each after its timing ECO. The IR split reads the static drop of
each level's sign-off run, in which the top's analysis gives each
partition the 72.9 mW of the partition's own run.

===============================  =============================================  =======
check                            figure                                         verdict
===============================  =============================================  =======
scan shift                       8 chains at each level and on the respin top   pass
X check                          bank 7, top 30 and respin top 30 control       pass
                                 outputs known within 400 cycles
flat timing, top                 setup +1.8 ps (slow, func), hold +6.1 ps       pass
                                 (fast); shift mode passes at both corners
flat timing, respin top          setup +1.7 ps (slow, func), hold +6.1 ps       pass
                                 (fast)
shift timing                     bank, top and respin top                       pass
SLVT                             bank 20.1%, top 5.6%                           pass
utilization                      placed bank 49.9%                              pass
channels, top                    9.96 um spine and middle channel               pass
spare cells                      bank 3.79% (no cell farther than 21.4 um       pass
                                 from a group), bank respin 3.76%; top 5.22%
                                 (24.9 um), top respin 5.18%
IR split, VDD                    partition 0.305%, top 1.219%, sum 1.524%       pass
IR split, VSS                    partition 0.320%, top 1.015%, sum 1.335%       pass
===============================  =============================================  =======

The port clock check of the top is not among the release run's own checks.
Run on the release build after it (``make port-clock-top`` at each corner,
top-51), it passes: 47.5 ps from a mean of 517.4 ps at SS, 31.1 ps from
406.7 ps at TT and 29.0 ps from 349.8 ps at FF, against 50 ps. The sign-off
run of top-51 reads a port skew of 38.3 ps at SS.

The top's worst drop lies in the south region, at a FIFO register file on
VDD and at a clock leaf buffer on VSS.

Bad inputs
----------

================================  =========================================  ========================================
check                             bad input                                  failure seen
================================  =========================================  ========================================
scan shift                        ``scan_shift_enable_tied.v``, a flop with  chain 3: 136 of 256 bits agree
                                  its scan enable tied low
spare cells                       ``spares_used.def``, a group with no XOR2  ``FAIL  group 0 holds every kind
                                  whose only NAND2 a change has wired        (missing XOR2)``, and the NAND2
                                                                             counted as used
X check                           ``xcheck_valid_unreset.v``, a valid flop   ``req_valid`` unknown from the first
                                  without reset                              cycle after reset
flat timing                       ``flat_timing.half_period.sdc``, the bank  negative slack at the slow corner, and
                                  at 2 GHz, and a missing netlist            a missing file named
shift timing                      ``shift_hold_gated_pair.v``, two flops     hold -18.1 ps at ``second/SI`` (fast).
                                  behind one clock gate with the second      With ``scan_en`` held at 1, both flops
                                  clocked three buffers late, and missing    without a clock. A missing file named
                                  parasitics
SLVT                              ``slvt_heavy.def``                         SLVT 60.0% of cells
channels                          ``channels_wide_spine.def``, a 14 um       both spine channels at 14.00 um
                                  spine
IR split                          ``ir_split_partition_high/``, 3.5 mV       VDD partition drop 0.500%
                                  on the partition's VDD
================================  =========================================  ========================================
