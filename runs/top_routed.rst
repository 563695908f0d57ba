Top: first routed layouts and their sign-off runs
=================================================

The top was taken from its netlist to GDS on the frozen RTL (9d12d99), with
the finished bank's views and GDS (run bank-17), and the sign-off command was
run on it whole, in both modes. The runs were asked to route on with
overflow and to keep open nets (``ROUTE_WITH_OVERFLOW=1`` and
``-allow_congestion`` on the make command line), so that sign-off could
judge a complete layout. Neither is signed off.

Routing
-------

The first global routes stopped on two faults that only a route shows:

- No way into 5,308 macro pins. The partition's abstract covered
  M5 and M6 with one obstruction each over the whole outline, pins included,
  and the FIFO files were placed off the routing tracks. The abstract's
  obstructions are now cut into an inner block and edge bands with a notch
  at each signal pin (``flow/scripts/abstract_pin_access.py``), and the
  macros are placed on the tracks.
- 10,730 overflowing gcells, 5,090 of them horizontal over the near
  partitions at 100 to 200 um, where the top has no horizontal layer. The
  placer had put the 768 tie cells of the FIFO files' mask pins in the spine
  above the south region, since a tie cell joined no region. Tie cells now
  join the region of what they tie, and the overflow fell to 431.

Legalizing after the tree then found no place for ten scan-enable buffers
that repair had sized to BUFx24 (1.62 um), wider than the 1.566 um that an
outer strip's rows hold between their end taps. Cells wider than that are
barred at the top.

Sign-off of top-16
------------------

Run top-16 (flow 3ffddc0, with the GDS merge of 6637af5): 14,104 router
violations were left, and the flow's final report wrote no parasitics
(2,324 faults). The whole sign-off run gave, among its failures::

    FAIL  structure    5 of 7 items passed
    FAIL  parasitics   0 of 3 items passed   (3 open nets)
    FAIL  electrical   6 of 13 items passed  (1,084 pins over 0.32 ns slew at SS)
    FAIL  slack        28 of 36 items passed
          setup/func/SS: -0.52215 ns, u_crossbar.g_lane[1].data[78] to
          g_bank_link[1].u_lane.out_data[78]; 647 of 20792 endpoints miss
          hold/func/FF: -0.023521 ns, u_array2.cmd_set[2] to spare_22_flop_0/SI
    FAIL  equiv        5 of 6 items passed   (u_bank0/scan_in*, rewired by the stitch)
    FAIL  lvs          5 of 7 items passed   (212 shorts, 3 opens)
    FAIL  ir           0 of 2 items passed   (2.7566% VDD, 3.2717% VSS, at most 1.6)
    FAIL  clocks       5 of 10 items passed  (port skew 0.2012 ns at SS, clock slew 225.66 ps at TT)
    FAIL  routing      3 of 44 items passed  (3 opens and the checker's markers)
    FAIL  drc          3 of 15 items passed  (M4.W.3 3318, V6.S.1-2-3 608, spacing at the spine's foot)
    SIGNOFF FAIL l2c_port (not signed off): 18 passed; failed: equiv, rtl,
    structure, routing, ir, drc, lvs, parasitics, slack, clocks, electrical,
    record

The whole run took 125 minutes (``make signoff-top``, 4 jobs). Bench,
coverage (100% of lines and branches), mutants (26 of 30), gate-level
simulation, crossings, power (374.8 mW), the grid, placement, size,
constraints and exceptions pass.

The slew misses are on the wires over the partitions (the far side of the
lane wires into ``g_bank_link[*].u_lane``, the next-level fill data into
``u_next*.u_fill``, the reset and scan-enable trunks) and on the spare
flops' scan enables. The setup miss runs through one of those wires, where
the shorts at the spine's foot also sit. The structure, equivalence and RTL
failures were configuration: the AHB-Lite inputs that the registers do not
read and the constant HRESP are now listed with their reasons, and the
stitched scan inputs of ``u_bank0`` are held at 0 with ``scan_en`` under
``[[inserted]]``. With that configuration the three checks pass on top-16's
netlists (``signoff run --only structure`` and ``--only equiv,rtl``). The
record check fails because ``runs/signoff.csv`` holds no row for the top yet.

The project's own checks on top-16:

=====================================  ==================================================
check                                  result
=====================================  ==================================================
scan shift, 8 chains, final netlists   pass, 5,164 to 5,256 flops a chain
four-state, final netlist              pass, 30 control outputs known
SLVT share                             pass, 1.9% of cells
channels                               fail, spine 10.01 um (track snapping)
spare share and reach                  fail, 2.38% (hold buffers doubled the area), 24.0 um
port register skew (slow)              fail, 208.8 ps from the mean, limit 50
shift timing, scan_en free             fail, -23.5 ps at spare_22_flop_0/SI (FF)
flat timing                            fail, setup -522.3 ps, hold -23.5 ps
IR split                               fail, top 2.76% VDD and 3.27% VSS, sums 3.06% and 3.59%
=====================================  ==================================================

The spine, the spare share and the strips' port skew are mended in the
flow for the next run (6637af5).

Second run (top-17)
-------------------

Run top-17 took the flow of 4ae374c: the spine at 9.96 um, spare groups at
7% of the placed area, and delay buffers on the early leaves of the outer
strips. The tree step reached -107.8 ps setup and -34.5 ps hold in its own
estimate with 71,084 cells, and the global route overflowed in 1,387 gcells,
nearly all horizontal in the outer strips (x 0 to 20 and 100 to 120 um, at
200 to 300 and 600 um). The strips, two microns wide, now hold more spare
cells, more hold buffers and the strips' delay buffers, and their rows run
out. The detailed route passed 140,000 violations and was stopped. The
strips need another answer than more cells: a wider strip, the array port's
hold met by the clock rather than by buffers, or fewer spare groups there.
