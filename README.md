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

The floorplan of the routed top (run top-30), lying down with the south edge
at the left and the west column on top: the four partitions (blue), the
twelve FIFO macros of the south region (orange), the placement regions
(dashed green), the spare cells (green) and the clock tree's trunk, stages
and region roots (red), over the cell density (grey). It is drawn from the
DEF by `make image-floorplan-top`.

<img src="runs/bank_routed.png" alt="routed bank partition" height="300">

The routed bank partition after its ECO (run bank-28), drawn from its DEF.

Status
------

The bank partition is **signed off**: its whole sign-off run gives SIGNOFF
PASS (28 checks) on run bank-28 after its timing ECO. The top is **not
signed off**. Both levels are routed to GDS in the feedthrough architecture,
and the top's routed layout has no router violation, no open and no short,
but it misses setup on the far banks' ack credits, the slew limit, the
static drop, its flat timing and its hold-buffer aim. Every known miss is
a row in `tb/pending`, the one list of open items that the sign-off command
reads.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | at least 0 | bank +3.7 ps; top -39.1 ps (14 ends, the far banks' ack credits) | bank-28 ECO, 9f5d436; top-30, 934a890 |
| hold at SS and FF, 8 ps uncertainty | at least 0 | bank +9.1 ps; top passes in sign-off, -26.9 ps at FF in flat timing (open) | bank-28 ECO; top-30 |
| T3 compare-and-merge loop | at least +150 ps kept for the respin | +147.2 ps (open) | bank-28 ECO, flow's stage report |
| sustained requests per cycle | at least 3.9 | 4.000 | bench `test=workload`, RTL f95d15d |
| idle lookup latency | at most 10 cycles | 7 to hit or miss, 9 to the array port | bench assertion on every port and bank, RTL f95d15d |
| partition die area | at most 20,500 um2 | 20,482.6 um2 (51.96 x 394.2 um), 53.0% utilized | bank-28 ECO sign-off; bank-27 floorplan check |
| top die area | at most 111,500 um2, aspect 1:6 to 1:8 | 108,997 um2 (119.968 x 908.55 um), 1:7.6 | top-30 |
| channels between partitions | at most 10 um | 9.96 um | top-30 (`make check-channels`) |
| SLVT share | at most 35% of cells | bank 18.0%, top 3.9% | bank-28 ECO; top-30 (`make check-slvt`) |
| static IR drop, partition share | 0.4% | passes (sign-off) | bank-28 ECO |
| static IR drop, top share | 1.6% | 2.39% VDD, 3.59% VSS (open) | top-30 sign-off |
| port register skew | 50 ps from the mean | bank passes; top 51.1 ps at SS (9 of 3,087 registers over), passes at FF (open) | bank-28 ECO; top-30 sign-off |
| clock slew at TT | at most 60 ps | bank passes; top 109.4 ps at 140 of 8,149 clock pins (open) | bank-28 ECO; top-30 sign-off |
| hold-fix cells | under 10% of a level's cells | bank 2.3% after the tree; top 38.7% (open) | bank-28; top-30 |
| bank clock insertion at SS | aim 220 ps | 188 ps mean | bank-h2-10 |
| scan chains | even lengths, shift through every chain | bank 1,013 and 1,014 flops; top 8 chains of about 5,055 flops; shift passes at both levels | bank-28 ECO; top-30 (`make scan-shift-bank scan-shift-top`) |
| scan shift timing, `scan_en` free | passes | bank and top pass | bank-28 ECO; top-30 (`make shift-hold-bank shift-hold-top`) |
| flat timing of the top with every bank copy | passes | setup -270.0 ps at SS, hold -26.9 ps at FF (open) | top-30 (`make flat-timing`) |
| spare cells | at least 3%, every cell within 30 um | bank passes; top 4.73%, all within 30 um | bank-28 ECO; top-30 (`make check-spares-top`) |
| control outputs known after reset | all | bank 7 of 7, top 30 of 30 | bank-28 ECO; top-30 (`make xcheck-bank xcheck-top`) |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 100% / 100% | h5 runs on RTL f95d15d; bank-28 ECO sign-off |
| mutants caught | 85% of 30 and 70% of 20 | bank 28 of 30 and 19 of 20 with its extra benches, top 26 of 30 and 18 of 20 | RTL f95d15d |
| bank sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 23.5 minutes | bank-28 ECO, 6075a96 |
| top sign-off (whole run) | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; slack, slew, drop, clocks and DRC open, and a stale open-item row failed the levels check (`runs/top_closure.rst`) | top-30, 47.6 minutes |

CI (`.ci/run` on a clean clone of 158241c with an empty HOME) passed 3 of 3
steps in 14 minutes 14 seconds; the commits after it change only this
paragraph and the run records.

Runs named above, all on the RTL of f95d15d: bank-27 (flow 36eef8c) and
bank-28 with its ECO (flow 9f5d436) in `runs/bank_routed_feedthrough.rst`;
bank-h2-1 to bank-h2-10 in `runs/bank_clock_tree.rst`; top-24 (flow 36eef8c
with the final report of f16fa2f, on bank-27), top-25 to top-29, and top-30
(flow 934a890 on bank-28 after its ECO) in `runs/top_closure.rst` and
`runs/top_feedthrough_floorplan.rst`. `runs/runs.csv` holds every run's
figures, and `runs/signoff.csv` the figures of the last whole sign-off run
of each level: bank-28 after its ECO (SIGNOFF PASS) and top-30 (SIGNOFF
FAIL).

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
  again in leaf order after the tree; the cells that hold repair adds fell
  from 24.5% of the partition's cells (bank-h2-1) to 2.3% (bank-28).
- The sign-off shift mode leaves `scan_en` free, so the command times every
  scan flop (8,027 of 8,027 in the bank, against 1,626 before).
- The partition's outline derived again at 54%, and the bank's whole
  sign-off run passes after a timing ECO on its routed database (`make
  eco-bank`).
- The top's floorplan for the new outline, a trunk up the spine to the middle
  channel with matched branches, and a routed top with no router violation,
  open or short (sign-off's routing, LVS and parasitics checks pass on
  top-30).

Open (each miss is a row in `tb/pending`):

- Top setup on the far banks' ack credits (-39.1 ps), which cross up to
  80 um of the south region and then the near bank's feedthrough. The reset
  pins (-156.8 ps in top-28) pass since the last reset stages stand beside
  them in the spine.
- Flat timing with the partitions' netlists (-270.0 ps setup at SS, -26.9 ps
  hold at FF at the outer strips' array ports), which the partitions' timing
  views do not show.
- Top slew (451 pins), static drop at the FIFO macros (2.39% and 3.59%),
  port register skew (51.1 ps) and clock slew (109.4 ps), the DRC's M4
  width markers, and the hold buffers that the zero minimum port budgets
  call for (38.7% of the top's cells).
- The partition keeps 147.2 ps for the respin's T3 term, 2.8 ps short.
- Feedthrough runs over 120 um around the tag SRAMs, inside their 420 ps
  budget.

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
| `make place-top cts-top grt-top route-top final-top views-top` | the top's stages, on the finished bank's views from the tree on |
| `make signoff` | every level from the RTL to GDS, the bank's ECO, the sign-off command on each, then the project's own checks |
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
