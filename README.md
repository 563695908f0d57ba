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

The routed top of the repaired RTL after its ECO (run top-50, clean clone of
f2f906f; not signed off, see Status), lying down with the south edge at the
left: the four partitions (blue), the twelve FIFO macros of the south
region (orange), the placement regions (dashed green), the spare cells
(green) and the clock tree's trunk and region roots (red), over the cell
density (grey). `make image-floorplan-top` draws it from the DEF.

Releases
--------

The project's history keeps branch main only, and each release is named by
its commits.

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

The layout of that RTL is built but not signed off. One `make signoff` in a
clean clone of f2f906f (runs bank-50 to respin-top-50, `runs/release.rst`)
built all four configurations; the partition gave SIGNOFF PASS, and the
partition's respin gave SIGNOFF PASS once d62a365 listed the allocation's
registers under its frozen exceptions (in the same build, so not one
uninterrupted run). The top failed on clock slew at TT (60.98 ps on 3 of
8,149 clock pins, against 60) and on one data pin's slew (0.3276 ns against
0.32). The top's respin failed those checks too, with setup -23.3 ps and
hold -15.6 ps at its new flop, and a minimum period of 1,017.1 ps in the
respin partition's slow view. Until a new release run passes, the table
below gives release 1.1's figures, on the RTL before dd1aaf4, except where
a row names a later run.

Signed off in the release 1.1 run: the partition (bank-45), its metal-only
respin (respin-bank-45) and base 1.1 of the top (top-45), each SIGNOFF PASS.
`signoff run --release` on the partition and its respin also passed and
showed nothing open. Not signed off: the top's respin. Its run
(respin-top-45) failed coverage and mutants on its directed check's ending
in Verilator, and DRC on 3,570 M4.W.3 markers where the respin partition's
GDS lacked the memories' M4 rails. d4962b8, 9ee8c94 and a4ca838 fix both,
and on the rebuilt respin (respin-top-46) runs of those three checks pass,
but its whole run had not ended at the stop. Flat timing of base 1.1
with the partitions' netlists misses setup by 8.2 ps, which the sign-off
run by the partitions' views does not see. Every known miss and weakness
is a row in `tb/pending` (see Closed and open).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | at least 0 | bank +10.1 ps; bank respin +10.7 ps; top +9.0 ps; top respin +9.1 ps | bank-45, respin-bank-45, top-45, respin-top-45; d3e423b |
| hold at SS, TT and FF, 8 ps uncertainty | at least 0 | bank +6.4 ps; bank respin +6.8 ps; top +6.1 ps; top respin +6.1 ps (FF) | the same runs |
| T3 compare-and-merge loop | at least +150 ps kept for the respin | +153.8 ps, and +88.6 ps after the respin's change | bank-45 and respin-bank-45, stage reports |
| sustained requests per cycle | at least 3.9 | 4.000, with each array credit returned on the fifth edge after the array takes the command | bench `test=workload,credit_loop`, RTL dd1aaf4, in bank-50 and top-50 |
| idle lookup latency | at most 10 cycles | 7 to hit or miss, 9 to the array port | bench assertion on every port and bank, RTL f95d15d |
| partition die area | at most 20,500 um2 | 20,482.6 um2 (51.96 x 394.2 um), 53% utilized | bank-45 |
| top die area | at most 111,500 um2, aspect 1:6 to 1:8 | 110,567 um2 (121.696 x 908.55 um), 1:7.5 | top-45 |
| spare cells | at least 3% of cell area, every cell within 30 um of a group | bank 3.79% (21.4 um), bank respin 3.76%; top 5.22% (24.9 um), top respin 5.19% | bank-50 and top-50 and their respins (`make check-spares`) |
| channels between partitions | at most 10 um | 9.96 um | top-45 (`make check-channels`) |
| SLVT share | at most 35% of cells | bank 17.0%, top 5.4% | bank-45, top-45 (`make check-slvt`) |
| power at TT on the workload | reported | partition 70.7 mW a copy; top with the four copies 390.8 mW, its respin 390.7 mW | bank-45, top-45, respin-top-45 |
| static IR drop, partition | 0.4% | 0.380% VDD, 0.322% VSS | bank-45 |
| static IR drop, top, with the partitions' current | 1.6% | 1.207% VDD, 1.017% VSS (the respin the same) | top-45, respin-top-45 |
| IR split, sum of both levels | 2% | 1.587% VDD, 1.339% VSS | bank-45 and top-45 (`make check-ir-split`) |
| port register skew | 50 ps from the mean | bank 13.3 ps (SS); top 43.8 ps (SS), 36.1 ps (TT), 35.3 ps (FF), the respin the same | bank-45; top-45, respin-top-45 |
| clock slew at TT | at most 60 ps | bank 35.1 ps; top 54.4 ps, the respin the same | bank-45; top-45, respin-top-45 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits; a buffer at each port | pass at every level and revision | the four runs |
| DRC | no class beyond a stock block's | bank, bank respin and top pass; top respin failed on 3,570 M4.W.3 markers, and passes once the partition's respin GDS has the memories' M4 rails | the four runs; respin-top-46 (`--only drc`), a4ca838 |
| hold-fix cells | under 10% of a level's cells | bank 697 of 35,371 cells (2.0%); top 11,644 of 44,894 cells after the tree (25.9%, open) | bank-44, top-45 stage reports |
| scan chains | even lengths, shift through every chain | 8 chains at each level; shift passes on the bank, the top and the respin top, whose new flop sits on a chain | bank-45, top-45, respin-top-45 (`make scan-shift-bank scan-shift-top scan-shift-respin-top`) |
| scan shift timing, `scan_en` free | passes | bank, top and respin top pass | the same (`make shift-hold-bank shift-hold-top shift-hold-respin-top`) |
| flat timing of the top with every bank copy | passes | fails: setup -8.2 ps at SS (respin -8.3 ps), hold +6.1 ps at FF (open) | top-45 with bank-45, respin-top-45 with respin-bank-45 (`make flat-timing flat-timing-respin`) |
| control outputs known after reset | all | bank 7 of 7, top 30 of 30, respin top 30 of 30 | the release run's own checks |
| coverage, lines and branches | at least 90% | bank 100% and 100%; top 100% and 100%; top respin 100% and 100% | bank-45; top-45; respin-top-46 (`--only coverage,mutants`), 9ee8c94 |
| mutants caught | 85% of 30 and 70% of 20 | bank 96.7% and 95.0% (own bench alone 90.0% and 95.0%); top 86.7% and 100%; top respin 86.7% and 95.0% | the same runs |
| partition respin | at most 30 spare gates, no cell moved, XOR of base layers clean | 16 spare gates, 54 nets rerouted, XOR of 20 layers clean, the moved-cell case fails as it must | respin-bank-45 |
| top respin | at most 30 spare gates, no cell moved, XOR of base layers clean | 16 spare gates and one spare flop on its clock leaf and scan chain, 51 nets rerouted, no hold buffer, XOR of 22 layers and datatypes clean, the moved-cell case fails as it must | respin-top-45 (`make respin-top xor-top test-xor-top`) |
| partition sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 29 with `--release` | bank-45; d3e423b |
| partition respin sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 30 with `--release` | respin-bank-45; d3e423b |
| top sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the levels check on bank-45's PASS | top-45; d3e423b |
| top respin sign-off (whole run) | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; coverage, mutants and drc failed, and pass on respin-top-46 in runs of their own; no whole run of respin-top-46 has ended (open) | respin-top-45, d3e423b; respin-top-46, 9ee8c94 |

In the release run the sign-off command's `lock` check reads N/A, since
the clone has no locked copy beside it, and `record` reads N/A, since the
run wrote its figures to `runs/signoff.csv`. `signoff lock` passes in the
project's checkout, and so do the `--release` runs made there.

CI (`.ci/run` on a clean clone with an empty HOME) passed 3 of 3 steps on
f2f906f in 10 minutes 12 seconds.

Runs named above: the release runs in `runs/release.rst`; bank-39, which
bank-44 and bank-45 repeat, in `runs/bank_pins_and_drop.rst`; top-39 to
top-43 in `runs/top_closure.rst`; both respins and top-45 in
`runs/respin_bank.rst`. `runs/runs.csv` holds every run's figures, and
`runs/signoff.csv` the figures of the release 1.1 run of each
configuration, the respin top's from its failing run.

RTL
---

The RTL of both levels (`rtl/`) changed once in function after the freeze, in f95d15d,
for the architecture's revision after the first full pass: each bank
carries a 238-bit north-going and a 137-bit south-going feedthrough bus, and
the middle channel's lane, ack and next-level register stage is gone. The
reason is the top's first whole sign-off run (run top-16), whose crossing
wires over the partitions missed setup by 522 ps and the slew limit at
1,084 pins. The specification, the interface, the integration notes and
the design review (rows R22 to R35, ten of them from a review of the change
by a reviewer who had no part in it) say what each copy carries.

In 7889a79 the coalescer's `atomic_join` terms gained a `(* keep *)`
attribute, so that synthesis keeps them as nets for the respin's masks. The
function is the same, and the sign-off run's equivalence checks prove the
base 1.1 netlist against the RTL.

Closed and open
---------------

Closed since release 1.1, with the runs and records that show them:

- The three RTL bugs of dd1aaf4 above, each with a bench test that fails
  on the RTL before it and passes on it (`runs/repair_layout.rst`).
- The spare-cell check runs on all four delivered layouts in the own
  checks (cbe200c), and passes on bank-50, top-50 and their respins.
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
  (`runs/respin_bank.rst`, section Top change). It does not sign off yet
  (see Open).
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

- No layout of the RTL of dd1aaf4 is signed off at the top. In runs top-50
  and respin-top-50 the top misses the clock slew limit at TT on 3 pins
  (60.98 ps and 60.75 ps, against 60) and the slew limit on one pin
  (0.3276 ns against 0.32), and the top's respin also misses setup by
  23.3 ps and hold by 15.6 ps at its new flop, has slew misses at 9 inputs
  of its spare gates, and reads a minimum period of 1,017.1 ps from the
  respin partition's slow view, whose path through the respin's gates the
  flow's extraction reads at -17.1 ps and the sign-off run at +12.2 ps.
  Flat timing of the respin top fails by the same 23.3 ps.

- The top's respin has no whole SIGNOFF PASS on any base. On release
  1.1 (respin-top-45) it failed coverage, mutants and DRC, whose fixes
  (d4962b8, 9ee8c94, a4ca838) pass on respin-top-46 in runs of their own;
  on the repaired RTL see the item above. Release 1.0's partition respin
  GDS lacks the memories' M4 rails.
- Flat timing of base 1.1 missed setup at SS by 8.2 ps into bank 1's
  acknowledgement credit counter (top-45). On top-50, whose counter only
  selects between two sums (dd1aaf4), flat timing passes at SS and FF.
- `signoff run --release` was not run on the two tops.

- The top's hold buffers are 25.9% of its cells after the tree on top-45
  (25.3% on top-41), against an aim of 10%, most behind ports whose minimum
  budget is zero.
- Feedthrough runs over 120 um between repeaters in the partition.
- Surviving mutants: four at the top, which no output of the RTL bench can
  see, and two in the partition, which act only on a line resident in two
  ways or during reset.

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
