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

<img src="runs/top_placed.png" alt="placed top level" height="360"> <img src="runs/bank_routed.png" alt="routed bank partition" height="360">

The pictures are the placed top (run top-07) and the routed bank (run
bank-17), drawn from their DEFs.

Status
------

The design is **not signed off**. Both levels are placed on the designed
floorplan at 1.0 GHz, and the bank partition is routed to GDS and passes its
own whole sign-off run (SIGNOFF PASS at the partition's level, run bank-17). The top's clock tree, routing and sign-off are the next stage
of work. Every known miss is listed, with its figure, in `tb/pending`, the one list of open items that the sign-off command reads.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | see the rows below | |
| bank placed setup slack | at least -50 ps | +50.2 ps | bank-13, RTL 2dfce27 |
| top placed setup slack | at least -50 ps | -42.2 ps (reset paths only) | top-08, flow e1e1d68, RTL 9b4b610 |
| T3 compare-and-merge loop | at least +150 ps | +205.4 ps placed, +174.1 ps routed | bank-13; bank-17 |
| bank routed setup / hold (sign-off, SS and FF) | at least 0 | +33.5 ps / +8.0 ps | bank-17, flow 47b7f37 |
| sustained requests per cycle | at least 3.9 | 4.000 | bench `test=workload`, CI run at a7d982a |
| idle lookup latency | at most 10 cycles | 8 to hit or miss, 10 to the array port | bench assertion on every port and bank, CI run at a7d982a |
| partition utilization | 54% | 53.5% placed, 59.8% routed (open) | bank-13; bank-17 |
| channels between partitions | at most 10 um | 9.99 um channel, 10.0 um spine | top-08 |
| SLVT share | at most 35% of cells | bank 3.9% routed, top 2.1% placed | bank-16; top-08 |
| static IR drop, partition share | 0.4% | 0.32% | bank-17 sign-off |
| static IR drop, top share | 1.6% | 0.72% VDD, 1.02% VSS (placed top) | top-08 |
| spare cells | at least 3%, every cell within 30 um | bank 3.49%, 22.0 um; top open | bank-17 |
| bank cells | estimate 22,000 | 26,176 at synthesis (MISS_ENTRIES 12) | runs/bank_sizing.rst, d9c7fd0 |
| top cells of its own | estimate 13,000 | 25,779 at synthesis | top-03, RTL 823fa85 |
| mutants caught, top | 85% of 30 and 70% of 20 | 25 of 30 (open), control passes | sign-off, tb 448ef5a |
| mutants caught, partition | 85% of 30 and 70% of 20 | 26 of 30, control passes | sign-off, 1362e3f |
| bank sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | bank-17, repository 73e9fc0 |

RTL freeze
----------

The RTL of both levels (`rtl/`) is frozen at the commit titled "RTL freeze",
after the reset rework, the coalescer's fairness rule and the reset of the
array ports' destination valids that the layout runs, the design review and
the four-state check called for. From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Closed and open
---------------

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the design review table and the two protocol models
  (`make model`), with the five faults the models found written into the
  specification and turned into bench tests.
- Full-size RTL of both levels (MISS_ENTRIES 12, set from the synthesis
  count), the transaction-level reference model and the self-checking
  testbench, whose twelve runs pass in CI.
- Constraints for both modes at both levels, with the partition's budgets
  derived from the top's (`doc/constraints.rst`).
- Both levels placed on the designed floorplan at 1.0 GHz at SS within 50 ps
  of the period, with scan flops, clock gates, OCV and uncertainty in; the
  top's grid sized by an IR run at its bumps.
- The bank routed to GDS with its views, and its whole sign-off run, which
  gives SIGNOFF PASS at the partition's level (`runs/bank_routed.rst`).
- The respin changes as RTL patches in `eco/`, synthesized and timed against
  the base.

Open (each miss is a row in `tb/pending`):

- The top is placed, not yet routed: its clock tree, scan stitching of its
  own flops, spare groups, routing and sign-off are the next stage. Its
  global route still overflows at the foot of the spine (4,566 tracks in
  top-08), and its reset paths keep only a few picoseconds.
- Partition utilization after routing (59.8% against 54%): hold buffers
  after the clock tree add a quarter to the placed cell area. The die
  outline that 54% gives with the routed area is the next floorplan
  decision. The bank's chain lengths spread by 26 flops once its spare flops
  are stitched.
- The top's setup repair after placement is unstable: small netlist changes
  make it give up (top-09 to top-13, -214 to -350 ps). Until it holds, the
  top's scan stitching and spare groups (scripts committed, not hooked in)
  and the reset that keeps `array*_cmd_dest_valid` known after reset (the
  four-state check's one miss at the top) stay out.
- Top mutants: 25 of 30 caught, one short of the bar. The survivors are
  listed with reasons.
- Cell counts are above the plan's estimates at both levels (partition 19%
  with MISS_ENTRIES at its lower bound, top about twice); the design is
  neither padded nor cut.
- RTL freeze, coverage at freeze, flat timing on the routed top, and the
  scan shift of the top's chains.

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
