Karaganda-L2C
=============

Karaganda-L2C is the memory-side coalescing port of one GPU L2 slice, in
ASAP7 at 1.0 GHz. It takes four 16-byte network requests a cycle, merges
same-cycle requests to one 128-byte line, looks each line up in one of four
banks with a miss-status table of its own, folds partial writes into line
buffers, drives each bank's data array and the next level, and acknowledges
every request. It is a tall strip between the two halves of the slice's data
array: one top level, `l2c_port`, over four copies of one hardened bank
partition, `l2c_bank`, with 44 SRAM macros in all. Each bank carries
feedthrough buses for the bank above or below it, so no top signal runs over
a partition.

<img src="runs/top_floorplan.png" alt="top floorplan" width="600">

The routed top of the repaired RTL after its ECO (run top-51, the release
run of dc436a6; see Status), lying down with the south edge at the
left: the four partitions (blue), the twelve FIFO macros of the south
region (orange), the placement regions (dashed green), the spare cells
(green) and the clock tree's trunk and region roots (red), over the cell
density (grey). `make image-floorplan-top` draws it from the DEF.

Releases
--------

The project's history keeps branch main only, and each release is named by
its commits.

Release 1.2 was built by one uninterrupted
`make signoff THREADS=8 SIGNOFF_RECORD=--record` in a clean checkout of
dc436a6 (runs bank-51, respin-bank-51, top-51 and respin-top-51). It
signs off all four configurations of the repaired RTL of dd1aaf4: the
partition, its respin, the top and the top's respin.

Release 1.0 (records in a4c1f3f) was built by one
`make signoff THREADS=8 SIGNOFF_RECORD=--record` in a clean checkout of
fae447b (runs bank-44, respin-bank-44 and top-44). It signed off the
partition, its respin and the top, but not the top's respin, which did not
fit in 30 spare gates on that top.

Release 1.1 is not complete. Its run began as one `make signoff` in a clean
checkout of d3e423b (runs bank-45, respin-bank-45, top-45 and
respin-top-45, `runs/release.rst`). It stopped after the partitions' runs,
when the kernel killed the top's moved-cell XOR for want of memory, and the
remaining targets of `make signoff` ran in the same checkout and build
folder. Base 1.1 of the top replaces release 1.0's top, because the top's
respin does not fit in 30 spare gates there (32 gates before any hold
buffer, by an exact cut). Base 1.1 keeps the coalescer's six atomic join
terms as nets and holds more spare gates beside the coalescer and the
registers, and its respin takes 16 gates and one spare flop. The partition
is release 1.0's.

Status
------

The RTL of both levels has changed since release 1.1 (dd1aaf4): twelve
data-array credits a bank, the AHB-Lite registers reset from the pin's
register stage, and a coalescer mark that bounds a head's wait. In the
bench, the sustained workload takes 4.000 requests a cycle with each credit
returned on the fifth edge after the array takes the command (`test=workload,credit_loop`),
a CTRL write whose address phase falls on H1, H2 or H3 is held until the
walk ends and then taken (`test=ahb,ahb_reset_edge`), and a head behind
same-line streams waits at most 12 access commands (`test=merge,wait_stream,wait_streams`).

Release 1.2 is the layout of that RTL. One uninterrupted
`make signoff THREADS=8 SIGNOFF_RECORD=--record` in a clean clone of
dc436a6 (runs bank-51, respin-bank-51, top-51 and respin-top-51,
`runs/release.rst`) built all four configurations from the RTL to GDS and
gave SIGNOFF PASS on each: the partition (27 checks), its respin (28), the
top (28, levels on bank-51's PASS) and the top's respin (29, levels on
respin-bank-51's PASS). The run then passed every own check (`own checks
PASS`), the spare cells of all four layouts included. Later commits change
records, documents and the bench's review run (two tests, 5cd05b8 and
3555071), not the RTL or the flow (8cc0f25, a top ECO margin, is reverted
by 25a7cdb), so the head builds the same layouts. The table below gives the
release run's figures unless a row names another run. Every known miss and
weakness is a row in `tb/pending` (see Closed and open).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | at least 0 | bank +8.3 ps; bank respin +8.1 ps; top +19.2 ps; top respin +3.6 ps | bank-51, respin-bank-51, top-51, respin-top-51; dc436a6 |
| hold at SS, TT and FF, 8 ps uncertainty | at least 0 | bank +14.8 ps; bank respin +14.8 ps; top +3.8 ps; top respin +0.2 ps (each at FF) | the same runs |
| T3 compare-and-merge loop | at least +150 ps kept for the respin | +185.7 ps, and +88.1 ps after the respin's change | bank-51 and respin-bank-51, stage reports |
| sustained requests per cycle | at least 3.9 | 4.000, with each array credit returned on the fifth edge after the array takes the command | bench `test=workload,credit_loop`, RTL dd1aaf4, in bank-51 and top-51 |
| idle lookup latency | at most 10 cycles | 9 to the array port from every port to every bank (hit or miss known at 7) | bench assertion, `test=smoke`, RTL dd1aaf4 |
| partition die area | at most 20,500 um2 | 20,482.6 um2 (51.96 x 394.2 um), 53.7% utilized | bank-51 |
| top die area | at most 111,500 um2, aspect 1:6 to 1:8 | 110,567 um2 (121.696 x 908.55 um), 1:7.5 | top-51 |
| spare cells | at least 3% of cell area, every cell within 30 um of a group | bank 3.79% (21.4 um), bank respin 3.76%; top 5.22% (24.9 um), top respin 5.18% | bank-51 and top-51 and their respins (`make check-spares`) |
| channels between partitions | at most 10 um | 9.96 um | top-51 (`make check-channels`) |
| SLVT share | at most 35% of cells | bank 20.1%, top 5.6% | bank-51, top-51 (`make check-slvt`) |
| power at TT on the workload | reported | partition 72.9 mW a copy; top with the four copies 403.0 mW, its respin 402.9 mW | bank-51, top-51, respin-top-51 |
| static IR drop, partition | 0.4% | 0.305% VDD, 0.320% VSS | bank-51 |
| static IR drop, top, with the partitions' current | 1.6% | 1.219% VDD, 1.015% VSS (the respin the same) | top-51, respin-top-51 |
| IR split, sum of both levels | 2% | 1.524% VDD, 1.335% VSS | bank-51 and top-51 (`make check-ir-split`) |
| port register skew | 50 ps from the mean | bank 11.1 ps (SS); top 38.3 ps (SS), 35.2 ps (TT), 34.6 ps (FF), the respin the same | bank-51; top-51, respin-top-51 |
| clock slew at TT | at most 60 ps | bank 34.3 ps; top 56.9 ps, the respin the same | bank-51; top-51, respin-top-51 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits; a buffer at each port | pass at every level and revision | the four runs |
| DRC | no class beyond a stock block's | pass at every level and revision | the four runs |
| hold-fix cells | under 10% of a level's cells | bank 1,258 hold buffers of its 37,352 cells (3.4%); top 11,611 of 45,283 cells after the tree (25.6%, open) | bank-51 routed netlist; top-51 stage report |
| scan chains | even lengths, shift through every chain | 8 chains at each level; shift passes on the bank, the top and the respin top, whose new flop sits on a chain | bank-51, top-51, respin-top-51 (`make scan-shift-bank scan-shift-top scan-shift-respin-top`) |
| scan shift timing, `scan_en` free | passes | bank, top and respin top pass | the same (`make shift-hold-bank shift-hold-top shift-hold-respin-top`) |
| flat timing of the top with every bank copy | passes | passes: setup +1.8 ps at SS (respin +1.7 ps), hold +6.1 ps at FF (the respin the same) | top-51 with bank-51, respin-top-51 with respin-bank-51 (`make flat-timing flat-timing-respin`) |
| control outputs known after reset | all | bank 7 of 7, top 30 of 30, respin top 30 of 30 | the release run's own checks |
| coverage, lines and branches | at least 90% | 100% and 100% at every level and revision | the four runs |
| mutants caught | 85% of 30 and 70% of 20 | bank and bank respin 96.7% and 95.0%; top 86.7% and 95.0%; top respin 86.7% and 90.0%. With the bench of 3555071: top and top respin 86.7% and 100%, bank and bank respin unchanged | the four runs; `signoff run --only lock,design,bench,coverage,mutants` of each configuration on a clean clone of 3555071 |
| partition respin | at most 30 spare gates, no cell moved, XOR of base layers clean | 16 spare gates, 51 nets rerouted, XOR of 20 layers clean, the moved-cell case fails as it must | respin-bank-51 |
| top respin | at most 30 spare gates, no cell moved, XOR of base layers clean | 24 spare gates (four of them buffers: three for hold before the new register, one for its output back to its next state) and one spare flop on its clock leaf and scan chain, 59 nets rerouted, XOR of 22 layers and datatypes clean, the moved-cell case fails as it must | respin-top-51 (`make respin-top xor-top test-xor-top`) |
| partition sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | bank-51; dc436a6 |
| partition respin sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | respin-bank-51; dc436a6 |
| top sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the levels check on bank-51's PASS | top-51; dc436a6 |
| top respin sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the levels check on respin-bank-51's PASS | respin-top-51; dc436a6 |

In the release run the sign-off command's `lock` check reads N/A, since
the clone has no locked copy beside it, and `record` reads N/A, since the
run wrote its figures to `runs/signoff.csv`. `signoff lock` passes in the
project's checkout. `signoff run --release` was not run on release 1.2.

CI (`.ci/run` on a clean clone with an empty HOME) passed 3 of 3 steps on
d5f1989, the bench of both new tests, in 16 minutes 35 seconds.

Runs named above: the release runs in `runs/release.rst`; bank-39, which
bank-44 and bank-45 repeat, in `runs/bank_pins_and_drop.rst`; top-39 to
top-43 in `runs/top_closure.rst`; both respins and top-45 in
`runs/respin_bank.rst`. `runs/runs.csv` holds every run's figures, and
`runs/signoff.csv` the figures of the release 1.2 run of each
configuration (runs bank-51 to respin-top-51).

RTL
---

The RTL of both levels (`rtl/`) changed in function twice after the
freeze. The first change, in f95d15d, is the architecture's revision after
the first full pass: each bank
carries a 238-bit north-going and a 137-bit south-going feedthrough bus, and
the middle channel's lane, ack and next-level register stage is gone. The
reason is the top's first whole sign-off run (run top-16), whose crossing
wires over the partitions missed setup by 522 ps and the slew limit at
1,084 pins. The specification, the interface, the integration notes and
the design review (rows R22 to R35, ten of them from a review of the change
by a reviewer who had no part in it) say what each copy carries. The
second, in dd1aaf4, is the three repairs under Status.

In 7889a79 the coalescer's `atomic_join` terms gained a `(* keep *)`
attribute, so that synthesis keeps them as nets for the respin's masks. The
function is the same: the sign-off runs of top-51 and respin-top-51 prove
each synthesised netlist equal to its RTL and each layout's netlist equal to
the synthesised one.

Closed and open
---------------

Closed since release 1.1, with the runs and records that show them:

- The three RTL bugs of dd1aaf4 above, each with a bench test that fails
  on the RTL before it and passes on it (`runs/repair_layout.rst`).
- The spare-cell check runs on all four delivered layouts in the own
  checks (cbe200c), and passes on bank-51, top-51 and their respins.
- All four configurations of the repaired RTL give SIGNOFF PASS in one
  `make signoff` from a clean checkout (release 1.2, dc436a6), with every
  own check passing, flat timing of both tops included.
- The sign-off waiver for unread AHB-Lite write data names only the bits
  that the design does not read (0dbd667).

Closed since release 1.0:

- The top's respin. On release 1.0's top an exact cut of the change takes
  32 gates before any hold buffer. Base 1.1 keeps the six atomic join terms
  as nets, and `make respin-top` finds the change there by function and
  makes it from placed spares: 16 gates and the spare flop beside the
  masks, on its clock leaf and scan chain, with 51 nets rerouted and no
  hold buffer. Its XOR is clean, its directed check passes on its netlist
  and fails on the base's, and sign-off's equivalence checks pass
  (`runs/respin_bank.rst`, section Top change). On the repaired RTL it
  signs off in release 1.2 (respin-top-51).
- A review of the change by a reviewer who had no part in the cut (rows
  R46 to R48 of the design review).
- `make signoff` builds and checks all four configurations, runs the
  sign-off command on each and gathers their hand-off views before the
  sign-off runs record, so that the views' list names a clean commit
  (d3e423b in the release 1.1 run).
- The hand-off SDC of each mode names its reference pin on each corner's
  layout and reads in a timer without the sign-off tool's procedures
  (`make check-handoff-sdc`, and `make test-handoff-sdc` for its failing
  cases).
- The bank's equivalence target is `make equiv-bank`.

Open (each miss is a row in `tb/pending`, with its attempts in `runs/`):

- The top's respin signs off with thin margins: setup +3.6 ps through an
  atomic mask into the coalescer's leader, hold +0.2 ps at FF at its new
  register (respin-top-51). A base ECO margin on the join terms' paths
  gave +13.3 ps of setup in a sign-off slack run of 8cc0f25, which is
  reverted; see `runs/release.rst`.
- `signoff run --release` was not run on release 1.2.

- The top's hold buffers are 25.6% of its cells after the tree on top-51
  (25.9% on top-45), against an aim of 10%, most behind ports whose minimum
  budget is zero.
- Feedthrough runs over 120 um between repeaters in the partition.
- Surviving mutants: four at the top (3, 18, 19 and 24) and two in the
  partition (15 and 108). None of them changes anything at the ports. The
  top's survivor 3 acts only on a wait-buffer slot that is never occupied,
  and the partition's act only on a line resident in two ways or during
  reset. The release run's top control survivors (100, and 102 on the
  respin) are caught by the review run's tests of 5cd05b8 and 3555071.

Using the repository
--------------------

`make test` is the test command. It runs what CI runs: the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the bank flow through global placement with its floorplan and scan check
and the equivalence of that netlist with the RTL, and the early sign-off of
both levels. It prints `N passed, N failed` at the end.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
| `make place-bank` | the bank from synthesis through detailed placement |
| `make cts-bank route-bank final-bank eco-bank views-bank` | the bank's later stages, its timing ECO and its views |
| `make place-top cts-top grt-top route-top final-top eco-top views-top` | the top's stages, on the finished bank's views from the tree on, and its timing ECO |
| `make respin-bank xor-bank respin-test-bank` | the partition's respin on its routed base, the XOR of the base layers and the directed test on both netlists |
| `make respin-top xor-top respin-test-top` | the top's respin on its routed base, the XOR of the base layers and the directed test on both netlists |
| `make respin-mincut-top` | the least cut of the top's change on the routed top, counted without a layout |
| `make signoff` | all four configurations from the RTL to GDS with both ECOs and both respins, their hand-off views, the sign-off command on each, then the project's own checks; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make views` | the hand-off views of each level and revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of each mode at each corner) in `build/handoff`, with a list of the files and the commit |
| `make eco-test-wait` | the directed check of a head's wait behind same-line streams, on both revisions |
| `make own-checks` | the project's own checks on the finished layouts |
| `make check-floorplan-bank`, `make check-ft-pins-bank` | the bank's floorplan and scan check, and its feedthrough pin pairs |
| `make equiv-bank` | equivalence of the bank's placed netlist with the RTL |
| `make early` | the early sign-off of both levels |
| `make image-floorplan-top` | the floorplan picture above |
| `make eco-synth eco-timing` | the respin patches, synthesized and timed against the base |

Build results go to `build/`, which you can make a link to a scratch folder.

Tools
-----

The project needs the installed sign-off command `signoff`, which judges
every level against the limits in `signoff/`; only its verdict SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence
run on the team's programs, listed with their versions and the steps they
run in `tools/README.rst`. OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator and KLayout do the rest.

Documents
---------

The specification, the interface, the integration notes, the design review,
the protocol models and the constraints are in `doc/` (start at
`doc/index.rst`). Each deciding run has a record in `runs/`, with the run
table in `runs/runs.csv`.
