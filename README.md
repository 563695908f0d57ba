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

The routed top after its ECO (run top-44), lying down with the south edge at
the left: the four partitions (blue), the twelve FIFO macros of the south
region (orange), the placement regions (dashed green), the spare cells
(green) and the clock tree's trunk and region roots (red), over the cell
density (grey). `make image-floorplan-top` draws it from the DEF.

Release 1.0
-----------

Release 1.0 is the commit tagged `v1.0`. Its figures come from one
`make signoff THREADS=8 SIGNOFF_RECORD=--record` in a clean checkout of
fae447b, with an empty HOME and an empty build folder (runs bank-44,
respin-bank-44 and top-44, `runs/release.rst`). The commits after fae447b
up to the tag add only records and documents. That run rebuilt every level
from the RTL to GDS and gave SIGNOFF PASS for the partition, the
partition's respin and the top, and every one of the project's own checks
passed. The release is not signed off at every level, because the top's
respin does not fit in 30 spare gates and is not built (see Status).

Status
------

Signed off: the partition (bank-44), its metal-only respin
(respin-bank-44) and the top on it (top-44), each SIGNOFF PASS in the
release run. Not signed off: the respin of the top, which is not built.
Every known miss and weakness is a row in `tb/pending`, the one list of
open items that the sign-off command reads.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | at least 0 | bank +10.1 ps; bank respin +10.7 ps; top +25.8 ps (SS) | bank-44, respin-bank-44, top-44; fae447b |
| hold at SS, TT and FF, 8 ps uncertainty | at least 0 | bank +6.4 ps; bank respin +6.8 ps; top +4.6 ps (FF) | bank-44, respin-bank-44, top-44 |
| T3 compare-and-merge loop | at least +150 ps kept for the respin | +153.8 ps, and +88.6 ps after the respin's change | bank-44 and respin-bank-44, stage reports |
| sustained requests per cycle | at least 3.9 | 4.000 | bench `test=workload`, RTL f95d15d, in bank-44 and top-44 |
| idle lookup latency | at most 10 cycles | 7 to hit or miss, 9 to the array port | bench assertion on every port and bank, RTL f95d15d |
| partition die area | at most 20,500 um2 | 20,482.6 um2 (51.96 x 394.2 um), 53% utilized | bank-44 |
| top die area | at most 111,500 um2, aspect 1:6 to 1:8 | 110,567 um2 (121.696 x 908.55 um), 1:7.5 | top-44 |
| channels between partitions | at most 10 um | 9.96 um | top-44 (`make check-channels`) |
| SLVT share | at most 35% of cells | bank 17.0%, top 4.5% | bank-44, top-44 (`make check-slvt`) |
| power at TT on the workload | reported | partition 70.7 mW a copy; top with the four copies 391.1 mW | bank-44, top-44 |
| static IR drop, partition | 0.4% | 0.380% VDD, 0.322% VSS | bank-44 |
| static IR drop, top, with the partitions' current | 1.6% | 1.208% VDD, 1.190% VSS, with 70.7 mW in each partition copy | top-44 |
| IR split, sum of both levels | 2% | 1.589% VDD, 1.512% VSS (partition 0.380% and 0.322%, top 1.208% and 1.190%) | bank-44 and top-44 (`make check-ir-split`) |
| port register skew | 50 ps from the mean | bank 13.3 ps (SS); top 41.5 ps (SS), 34.7 ps (TT), 33.3 ps (FF) | bank-44; top-44 sign-off |
| clock slew at TT | at most 60 ps | bank 35.1 ps; top 52.9 ps | bank-44; top-44 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits; a buffer at each port | both pass | bank-44; top-44 |
| DRC | no class beyond a stock block's | bank passes; top passes | bank-44; top-44 |
| hold-fix cells | under 10% of a level's cells | bank 697 of 35,371 cells (2.0%, bank-44); top 25.3% (11,363 of 44,923 cells after the tree, open), 16.2% with the kit's delay cells (top-43, not routed) | top-41 and top-43, stage reports; top-44 repeats top-41 |
| scan chains | even lengths, shift through every chain | 8 chains at each level; shift passes at both levels | bank-44; top-44 (`make scan-shift-bank scan-shift-top`) |
| scan shift timing, `scan_en` free | passes | bank and top pass | bank-44; top-44 (`make shift-hold-bank shift-hold-top`) |
| flat timing of the top with every bank copy | passes | passes: setup +8.8 ps at SS, hold +6.4 ps at FF | top-44 with bank-44 (`make flat-timing`) |
| spare cells | at least 3%, every cell within 30 um | both pass | bank-44; top-44 (`make check-spares-bank check-spares-top`) |
| control outputs known after reset | all | bank 7 of 7, top 30 of 30 | bank-44; top-44 (`make xcheck-bank xcheck-top`) |
| coverage, lines and branches | at least 90% | bank 100% and 100% by its own bench; top 100% and 100% | bank-44; top-44 |
| mutants caught | 85% of 30 and 70% of 20 | bank 96.7% and 95.0% (own bench alone 90.0% and 95.0%); top 86.7% (26 of 30) and 100% (20 of 20) | bank-44; top-44 |
| partition respin | at most 30 spare gates, no cell moved, XOR of base layers clean | 16 spare gates, 54 nets rerouted, XOR of 20 layers clean, the moved-cell case fails as it must | respin-bank-44, f30983b |
| top respin | at most 30 spare gates | does not map: 32 gates by the best cut found on top-41, 36 with hold buffers (open) | top-41, 0f46cc9 (`make respin-cut-top`) |
| bank sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | bank-44, fae447b |
| bank respin sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | respin-bank-44, fae447b |
| top sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the levels check on bank-44's PASS | top-44, fae447b |
| top respin sign-off | SIGNOFF PASS | not built: the top's change does not fit in 30 spare gates | `tb/pending` top_respin |

In the release run the sign-off command's `lock` check reads N/A, since
the clone has no locked copy beside it, and `record` reads N/A, since the
run wrote its figures to `runs/signoff.csv`. `signoff lock` passes in the
project's checkout.

CI (`.ci/run` on a clean clone of fae447b with an empty HOME) passed 3 of
3 steps in 15 minutes 31 seconds.

Runs named above: the release run in `runs/release.rst`; bank-39, which
bank-44 repeats, in `runs/bank_pins_and_drop.rst`; top-39 to top-43 in
`runs/top_closure.rst`; the partition's respin in `runs/respin_bank.rst`.
`runs/runs.csv` holds every run's figures, and `runs/signoff.csv` the
figures of the release run at each level.

RTL
---

The RTL of both levels (`rtl/`) changed once after the freeze, in f95d15d,
for the architecture's revision after the first full pass: each bank
carries a 238-bit north-going and a 137-bit south-going feedthrough bus, and
the middle channel's lane, ack and next-level register stage is gone. The
reason is the top's first whole sign-off run (run top-16), whose crossing
wires over the partitions missed setup by 522 ps and the slew limit at
1,084 pins. The specification, the interface, the integration notes and
the design review (rows R22 to R35, ten of them from a review of the change
by a reviewer who had no part in it) say what each copy carries.

Closed and open
---------------

Closed in this release, with the runs and records that show them:

- Feedthroughs through every partition, each north pin straight above the
  south pin it meets (`make check-ft-pins-bank`), and a partition tree
  rebuilt for a short insertion delay, with its chains stitched in leaf
  order.
- The partition signs off (bank-39): an M5 pair at the ends of the rows
  beside the tag SRAMs brought its static drop from 0.42% to 0.375%, and
  its ECO runs two rounds with SLVT twins for the feedthrough paths.
- The partition's respin signs off as a metal-only ECO on spare cells, with
  a clean XOR of the base layers and its failing moved-cell case.
- The top on bank-39 (top-41): port buffers at every input that meets
  logic, clock-gate outputs left to the tree, wide-net trunk buffers kept at
  their taps, no scan link across a partition, and an ECO in three rounds
  (SLVT twins on short paths, later clocks at the far partitions, repeaters
  on long nets still over 300 ps of slew). Flat timing with every
  partition copy now passes.
- The top's drop counts the partitions' current (the partition's own run
  gives 70.7 mW a copy on the sustained workload).
- One `make signoff` from a clean checkout rebuilds every level and signs
  off the partition, its respin and the top (`runs/release.rst`).
- The partition's own bench runs all twelve bench runs, and two directed
  tests (replacement by age and two folds into one beat) catch the top's
  two surviving control mutants and one of the partition's.
- Hand-off views of each level and revision (`make views`), the
  integration notes, and the respin review (rows R36 to R45 of the design
  review).

Open (each miss is a row in `tb/pending`, with its attempts in `runs/`):

- The top's hold buffers are 25.3% of its cells after the tree, against an
  aim of 10%, most behind ports whose minimum budget is zero. With the kit's
  delay cells free for the repair they fall to 16.2% (top-43), but that run
  lost setup at two partitions' reset pins and was not routed.
- The top's respin does not fit in 30 spare gates, so the respin top is not
  built. The best cut found on top-41 takes 32 gates (36 with the hold
  buffers that the new register's input needs). A top synthesized with the
  atomic join term kept would take 26 (30), but only as a new base.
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
| `make signoff` | every level from the RTL to GDS, both ECOs and the partition's respin, the sign-off command on each, then the project's own checks and the hand-off views; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make views` | the hand-off views of each level and revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of each mode) in `build/handoff`, with a list of the files and the commit |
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
