Karaganda-L2C
=============

Karaganda-L2C is the memory-side coalescing port of one GPU L2 slice, in
ASAP7 at 1.0 GHz. It takes four 16-byte network requests a cycle, merges
same-cycle requests to one 128-byte line, looks each line up in one of four
banks with a miss-status table of its own, folds partial writes into line
buffers, drives each bank's data array and the next level, and acknowledges
every request. It is a tall strip between the two halves of the slice's data
array: one top level, `l2c_port`, over four copies of one hardened bank
partition, `l2c_bank`, with 44 SRAM macros in all.

<img src="runs/top_routed.png" alt="routed top level" height="360"> <img src="runs/bank_routed.png" alt="routed bank partition" height="360">

The pictures are the routed top (run top-16) and the routed bank (run
bank-17), drawn from their DEFs.

Status
------

The design is **not signed off**. Both levels are routed to GDS on the frozen
RTL at 1.0 GHz. The bank partition passes its whole sign-off run (SIGNOFF
PASS at the partition's level). The top's first routed layout (run top-16)
was routed on with overflow to give the sign-off command a complete layout,
and its whole run fails on setup, slew, shorts and opens, as listed below.
Every known miss is in `tb/pending`, the one list of open items that the
sign-off command reads.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 30 ps uncertainty, 5% OCV | at least 0 | bank +33.5 ps; top -522.2 ps (647 endpoints) | bank-17; top-16 |
| hold at SS and FF, 8 ps uncertainty | at least 0 | bank +8.0 ps; top -23.5 ps at FF (24 endpoints) | bank-17; top-16 |
| T3 compare-and-merge loop | at least +150 ps | +205.4 ps placed, +174.1 ps routed | bank-13; bank-17 |
| sustained requests per cycle | at least 3.9 | 4.000 | bench `test=workload`, RTL 9d12d99 (`make bench`, and the bench check of top-16's sign-off) |
| idle lookup latency | at most 10 cycles | 8 to hit or miss, 10 to the array port | bench assertion on every port and bank, RTL 9d12d99 |
| partition utilization | 54% | 53.5% placed, 59.8% routed (open) | bank-13; bank-17 |
| channels between partitions | at most 10 um | 9.95 um channel; spine 10.01 um (open), 9.96 um in the flow since 4ae374c | top-16; top-17 |
| SLVT share | at most 35% of cells | bank 2.4%, top 1.9% | bank-17; top-16 |
| static IR drop, partition share | 0.4% | 0.32% | bank-17 sign-off |
| static IR drop, top share | 1.6% | 2.76% VDD, 3.27% VSS (open) | top-16 sign-off |
| spare cells | at least 3%, every cell within 30 um | bank 3.49%, 22.0 um; top 2.38% (open), 24.0 um | bank-17; top-16 |
| port register skew | 50 ps from the mean | bank 20.5 ps; top 208.8 ps (open) | bank-17; top-16 |
| scan shift through every chain | pass | bank 8 chains, top 8 chains of 5,164 to 5,256 flops | bank-17; top-16 |
| control outputs known after reset | all | bank 7 of 7, top 30 of 30 | synthesized and final netlists of bank-17 and top-16 (`make xcheck-bank xcheck-top`) |
| bank cells | estimate 22,000 | 26,176 at synthesis (MISS_ENTRIES 12) | runs/bank_sizing.rst, d9c7fd0 |
| top cells of its own | estimate 13,000 | 25,744 at synthesis, 64,740 routed | RTL 93b2105; top-16 |
| coverage, lines and branches | at least 90% | bank 100% / 99.6%, top 100% / 100% | bank's whole sign-off run and top-16's, RTL 9d12d99 |
| mutants caught | 85% of 30 and 70% of 20 | bank 26 of 30, top 26 of 30, control passes | bank's whole sign-off run and top-16's, RTL 9d12d99 |
| bank sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | bank-17 layout, bench at 9d12d99 |
| top sign-off (whole run) | SIGNOFF PASS | SIGNOFF FAIL, 18 checks pass (see `runs/top_routed.rst`) | top-16 |

Runs named above: bank-13 (RTL 2dfce27, flow e91fe1c), bank-17 (RTL 2dfce27,
flow 47b7f37; its whole sign-off run repeated on the bench of RTL 9d12d99),
top-16 (RTL 9d12d99, flow 3ffddc0 with the GDS merge of 6637af5) and top-17
(RTL 9d12d99, flow 4ae374c, stopped in detailed routing). `runs/runs.csv`
holds every run's figures, and each run has a record in `runs/`.

RTL freeze
----------

The RTL of both levels (`rtl/`) is frozen at commit 9d12d99, after the reset
rework, the coalescer's fairness rule and the reset of the array ports'
destination valids that the layout runs, the design review and the
four-state check called for. From then on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

Closed and open
---------------

Closed:

- The specification, the interface, the design review (R1 to R21) and the
  two protocol models (`make model`), with every case the second review of
  the plan raised settled by a directed test or check.
- Full-size RTL of both levels, frozen, with the reference model and the
  self-checking testbench, coverage above 90% and both levels' mutant bars
  met.
- Constraints for both modes at both levels, with the partition's budgets
  derived from the top's (`doc/constraints.rst`).
- The bank routed to GDS with its abstract and a timing view per corner,
  and its whole sign-off run (SIGNOFF PASS).
- The top placed with its own scan chains and spare groups, a clock trunk up
  the spine balanced to the partitions' clock-pin latency from their views
  (`runs/top_clock_tree.rst`), routed to GDS and run whole through sign-off.
- The project's own checks (`make own-checks`): scan shift through every
  chain, the four-state check, flat timing, scan-shift timing with
  `scan_en` free, SLVT share, channels, spare share and reach, port clock
  skew and the IR split, each seen to fail on a bad input.
- The respin changes as RTL patches in `eco/`, brought up to the frozen RTL,
  synthesized, placed and timed against the base.

Open (each miss is a row in `tb/pending`):

- The top's routing: the wires over the partitions break the slew limit
  (1,084 pins at SS), the foot of the spine and the outer strips are
  crowded, and the router left 14,104 violations, 212 shorts and 3 opens.
  Setup misses by 522 ps through those wires; hold misses by 23.5 ps at FF.
- The top's clock arrives about 750 ps after the port, set by the trunk to
  the far partitions and their own 266 ps, so the derates call for about
  28,000 hold buffers and the port registers spread by 209 ps.
- Partition utilization after routing (59.8% against 54%) and the bank's
  chain lengths, which spread by 26 flops once its spare flops are
  stitched. The die outline that 54% gives is derived in the closing notes
  of this stage and waits for the next floorplan.
- The top's spare share after the hold buffers (2.38% against 3%).

Using the repository
--------------------

`make test` is the test command. It runs what CI runs: the sign-off
command's lock, design, bench and mutant checks at both levels, the bank
flow through global placement with its floorplan and scan check and the
equivalence of that netlist with the RTL, and the early sign-off of both
levels. It prints `N passed, N failed` at the end.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
| `make place-bank` | the bank from synthesis through detailed placement |
| `make cts-bank route-bank final-bank views-bank` | the bank's later stages |
| `make place-top cts-top route-top final-top views-top` | the top's stages, on the finished bank's views from the tree on |
| `make signoff` | every level from the RTL to GDS, the sign-off command on each, then the project's own checks |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make own-checks` | the project's own checks on the finished layouts |
| `make check-floorplan-bank` | the floorplan and scan check of the placed bank |
| `make eqcheck-bank` | equivalence of the bank's placed netlist with the RTL |
| `make early` | the early sign-off of both levels |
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
