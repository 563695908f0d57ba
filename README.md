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

<img src="runs/top_floorplan.png" alt="top floorplan" width="900">

The floorplan of the routed top (run top-37 after its ECO), lying down with
the south edge at the left and the west column on top: the four partitions
(blue), the twelve FIFO macros of the south region (orange), the placement
regions (dashed green), the spare cells (green) and the clock tree's trunk,
stages and region roots (red), over the cell density (grey). It is drawn
from the DEF by `make image-floorplan-top`.

<img src="runs/bank_routed.png" alt="routed bank partition" height="300">

The routed bank partition after its ECO (run bank-35), drawn from its DEF.

Status
------

Neither level is signed off. The bank partition passed its whole sign-off
run once (bank-28), but that layout put port buffers 210 um from two
next-level pins and its clock pin beside a top strap. Rebuilt for the top
(bank-35), it passes 27 of 28 checks and misses only the static drop, by
0.02 percentage points at a clock buffer at a row end. The top (top-37 after
its ECO, on bank-35) passes 24 checks, IR drop included, and misses setup by
1.8 ps on one far-bank ack credit, one slew pin by 3 ps, port buffering,
clock slew at TT on 27 pins, and the M4 width markers in DRC, which the
partition's rails step clears in a DRC-only run. The
partition's respin is built as a metal-only ECO on bank-35 with a clean
base-layer XOR; the top's respin does not fit in 30 spare gates. Every known
miss is a row in `tb/pending`, the one list of open items that the sign-off
command reads.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | at least 0 | bank +14.3 ps; top -1.8 ps (1 of 19,090 ends, a far bank's ack credit) | bank-35, 6085990; top-37 ECO, e3bcdcb |
| hold at SS and FF, 8 ps uncertainty | at least 0 | bank +7.6 ps; top passes in sign-off, -11.3 ps at FF in flat timing at the array tag outputs (open) | bank-35; top-37 ECO |
| T3 compare-and-merge loop | at least +150 ps kept for the respin | +153.1 ps, +100.2 ps after the respin's change | bank-35, stage report |
| sustained requests per cycle | at least 3.9 | 4.000 | bench `test=workload`, RTL f95d15d |
| idle lookup latency | at most 10 cycles | 7 to hit or miss, 9 to the array port | bench assertion on every port and bank, RTL f95d15d |
| partition die area | at most 20,500 um2 | 20,482.6 um2 (51.96 x 394.2 um), 53% utilized | bank-35 sign-off |
| top die area | at most 111,500 um2, aspect 1:6 to 1:8 | 110,567 um2 (121.696 x 908.55 um), 1:7.5 | top-37 sign-off |
| channels between partitions | at most 10 um | 9.96 um | top-37 (`make check-channels`) |
| SLVT share | at most 35% of cells | bank 17.0%, top 3.3% | bank-35, top-37 ECO (`make check-slvt`) |
| static IR drop, partition share | 0.4% | 0.403% VDD, 0.420% VSS (open) | bank-35 sign-off |
| static IR drop, top share | 1.6% | 1.205% VDD, 0.956% VSS | top-37 sign-off |
| port register skew | 50 ps from the mean | bank passes; top passes at every corner (41.7 ps SS, 32.3 ps FF by `make port-clock-top`) | bank-35; top-37 sign-off |
| clock slew at TT | at most 60 ps | bank passes; top 72.4 ps at 27 of 8,149 clock pins (open) | bank-35; top-37 sign-off |
| slew and port buffers | Liberty's 320 ps; a buffer at each port | bank passes; top one pin at 323 ps, 361 ports without a buffer (open) | bank-35; top-37 sign-off |
| DRC | no class beyond a stock block's | bank passes; top 3,570 M4.W.3 markers in the whole run, none with the rails of 428c2bf (DRC-only run) | bank-35; top-37 sign-off and DRC-only run |
| hold-fix cells | under 10% of a level's cells | bank 2.3% after the tree (bank-28); top 33.4% (open) | top-37, stage report |
| scan chains | even lengths, shift through every chain | bank 1,013 and 1,014 flops; top 8 chains of about 5,100 flops; shift passes at both levels | bank-35; top-37 ECO (`make scan-shift-bank scan-shift-top`) |
| scan shift timing, `scan_en` free | passes | bank and top pass | bank-35; top-37 ECO (`make shift-hold-bank shift-hold-top`) |
| flat timing of the top with every bank copy | passes | setup -315.5 ps at SS on scan-in paths into the partitions, hold -11.3 ps at FF (open) | top-37 ECO (`make flat-timing`) |
| spare cells | at least 3%, every cell within 30 um | both pass | bank-35; top-37 ECO (`make check-spares-bank check-spares-top`) |
| control outputs known after reset | all | bank 7 of 7, top 30 of 30 | bank-35; top-37 ECO (`make xcheck-bank xcheck-top`) |
| coverage, lines and branches | at least 90% | both pass in sign-off | bank-35; top-37 |
| mutants caught | 85% of 30 and 70% of 20 | both pass in sign-off | bank-35; top-37 |
| partition respin | at most 30 spare gates, no cell moved, XOR of base layers clean | 16 spare gates, 54 nets rerouted, XOR of 20 layers clean, the moved-cell case fails as it must | bank-35 respin (`make respin-bank xor-bank test-xor-bank`) |
| top respin | at most 30 spare gates | does not map: more than 30 gates (open) | `runs/respin_bank.rst` |
| bank sign-off (whole run) | SIGNOFF PASS | SIGNOFF FAIL, 27 of 28 checks pass, the static drop open | bank-35, 6085990 |
| top sign-off (whole run) | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass; slack, electrical, clocks and DRC open, and the levels check fails while the partition is not signed off (`runs/top_closure.rst`) | top-37 ECO, e3bcdcb |

CI (`.ci/run` on a clean clone of 8c42c84 with an empty HOME) passed 3 of
3 steps in 15 minutes 56 seconds; the commits after it change only this
paragraph and the run records.

Runs named above, all on the RTL of f95d15d: bank-28 in
`runs/bank_routed_feedthrough.rst`; bank-29 to bank-35 in
`runs/bank_pins_and_drop.rst`; top-30 to top-38 in `runs/top_closure.rst`,
the top's grid in `runs/top_ir_grid.rst`, and the respin in
`runs/respin_bank.rst`. `runs/runs.csv` holds every
run's figures, and `runs/signoff.csv` the figures of the last whole sign-off
run of each level.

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

Closed:

- Feedthroughs through every partition, with their pins on M5 so that the
  mirrored west copies keep them on the top's tracks, each north pin straight
  above the south pin it meets (`make check-ft-pins-bank`).
- The partition's tree rebuilt for a short insertion delay (188 ps at SS),
  its clock gates copied beside their registers, and its chains stitched
  again in leaf order after the tree.
- The sign-off shift mode leaves `scan_en` free, so the command times every
  scan flop.
- The partition's outputs held to the slew limit, its clock pin clear of
  every M6 strap of both levels, and a timing ECO on its routed database
  that removes dead logic and moves leaf clock buffers off the ends of rows
  (`make eco-bank`).
- The top's clock-gate copies get an enable buffer for every four, the
  outer strips are 3.888 um wide, repair buffers stand beside their pins,
  and long crossing nets get a repeater: slew misses fell from 451 pins
  (top-30) to one, and the top routes with no overflow and no router
  violation.
- The top's grid (2 um M8 and M9 straps, a FIFO macro grid up to M8) and
  the VSS bumps in three columns: the top's drop fell from 2.39% and 3.59%
  to 1.21% and 0.96%.
- Port register skew at the top passes at every corner, and a timing ECO
  runs on the routed top (`make eco-top`).
- The top's DRC: the partition's GDS carried the register-file grid's via
  pads but not the memories' M4 rails. Its ECO now copies the rails into
  the GDS (428c2bf), and the top's DRC check passes on top-37 with them
  (a DRC-only run; no whole run has read the new GDS yet).
- The partition's respin as a metal-only ECO on spare cells, with its
  base-layer XOR and its failing case (`make respin-bank xor-bank
  test-xor-bank`).

Open (each miss is a row in `tb/pending`, with its attempts in `runs/`):

- The partition's static drop: 0.403% and 0.420% against 0.4%, at a clock
  buffer in a row that ends in an SRAM's halo, where no strap crosses it.
- Top setup, -1.8 ps on one far bank's ack credit, which the sizing ECO
  cannot close and a buffering ECO cannot route.
- Top clock slew at TT (72.4 ps on 27 pins behind an ingress port gate's
  copies), one slew pin at 323 ps, and 361 ports without a buffer.
- Flat timing: the scan-in paths from the top's lockup latches into the
  partitions miss by 315.5 ps in the function mode, and the array tag
  outputs by 11.3 ps of hold at FF.
- The top's hold buffers (33.4% of its cells against 10%), the top's
  respin, which needs more than 30 gates, feedthrough runs over 120 um, and
  the four surviving top mutants.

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
| `make signoff` | every level from the RTL to GDS, both ECOs and the partition's respin, the sign-off command on each, then the project's own checks |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make own-checks` | the project's own checks on the finished layouts |
| `make check-floorplan-bank`, `make check-ft-pins-bank` | the bank's floorplan and scan check, and its feedthrough pin pairs |
| `make eqcheck-bank` | equivalence of the bank's placed netlist with the RTL |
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
