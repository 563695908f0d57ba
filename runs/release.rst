Release runs: make signoff from a clean checkout
================================================

Second layout of the repaired RTL (runs bank-51 to respin-top-51)
-----------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once, uninterrupted,
in a clean clone of dc436a6 with an empty build folder, from 21:24 to
01:22 UTC (2026-12-22 to 23), on the RTL of dd1aaf4. No file of the clone
changed during the run (``runs/signoff.csv`` is written by the run). It
repeats runs bank-50 to respin-top-50 with these flow changes:

- e05be70: the respin pulls connected new cells together, and a change can
  set a cell beside a base pin. The partition change's late inverter and
  OAI22 now sit together in spare group 6 beside the line match's driver;
  the flow's timer reads the respin partition at +2.0 ps (-17.1 ps on
  respin-bank-50), and its slow view's minimum period is 998.0 ps
  (1,017.1 ps).
- 5dd1933: the top's ECO sizes the clock buffers that drive the slow clock
  pins of this layout (coalescer slot 3's gate copy 8 to an ICGx4, the
  leaf 2 of strips 37 and 55 to a BUFx6f) and drops six names of top-45
  that this layout lacks; its slew repeaters count loads from 100 um, which
  repeats net3041, the net behind top-50's 0.3276 ns pin.
- 690fc9c, dc5fbee: the top's respin puts three spare buffers before the
  CTRL bit's register (hold), and a fourth beside the register that carries
  its output back to its next state, so that the register drives only the
  masks beside it.
- dc436a6: the top's ECO gives the drivers of the respin's taps on the
  join terms' and the read data's paths the drive that the respin's loads
  need.

bank-51 and respin-bank-51 repeat the layouts of bank-50 and respin-bank-50
where the flow did not change: bank-51 is bank-50 (same figures).

==================  ================================================================
run                 verdict
==================  ================================================================
bank-51             SIGNOFF PASS, 27 checks. Setup +8.3 ps, hold +14.8 ps (FF),
                    cell area 6,233.7 um2, 72.91 mW, drop 0.305% and 0.320%.
respin-bank-51      SIGNOFF PASS, 28 checks. Setup +8.1 ps, hold +14.8 ps. 16 spare
                    gates, 51 nets rerouted, T3 loop +88.1 ps in the stage report;
                    slow view's minimum period 998.0 ps.
top-51              SIGNOFF PASS, 28 checks, levels on bank-51's PASS. Setup +19.2
                    ps (ahb_hready to u_ahb.data_word[5]), hold +3.8 ps at FF,
                    clock slew 56.9 ps at TT, port skew 38.3 ps (SS), 403.0 mW,
                    drop 1.219% and 1.015%, DRC passed, mutants 86.7% and 95.0%.
respin-top-51       SIGNOFF PASS, 29 checks, levels on respin-bank-51's PASS. Setup
                    +3.6 ps (u_coalescer.g_slot[0].op[1] through an atomic mask to
                    u_coalescer.leader[3]), hold +0.2 ps at FF (ahb_hwdata[1]
                    to the new register spare_6_flop_1/D), minimum period at the
                    partitions' clock pins +2.0 ps, 24 spare gates and one spare
                    flop, 59 nets rerouted, mutants 86.7% and 90.0%.
==================  ================================================================

The XORs of the layers below M2 are clean (20 layers on the partition, 22
layers and datatypes on the top), and each moved-cell case fails as it
must. The directed checks pass on both respin netlists and fail on both
bases. The run's own checks all passed (``own checks PASS``):

============================  ==================================================
check                         result
============================  ==================================================
scan shift                    pass, 8 chains at each level and on the respin top
control outputs after reset   pass: bank 7, top 30, respin top 30
flat timing, top              pass: setup +1.8 ps at SS, hold +6.1 ps at FF
flat timing, respin top       pass: setup +1.7 ps at SS, hold +6.1 ps at FF
shift timing                  pass on the bank, the top and the respin top
SLVT share                    bank 20.1%, top 5.6%
channels                      pass, 9.96 um
IR split                      pass: VDD 0.305% + 1.219% = 1.524%, VSS 0.320% +
                              1.015% = 1.335%
spares                        bank 3.79% (farthest cell 21.4 um), respin 3.76%;
                              top 5.22% (24.9 um), respin top 5.18%
============================  ==================================================

The thin margins of the top's respin come from its change. Each atomic
mask puts an OAI22 or AOI22, with an inverter where the join term has no
complement, on a join term's path, and loads the term's nets. In a build of
8cc0f25, which gave paths from the slots' op registers 940 ps in the top
ECO's last round, a sign-off slack run of the respin top read +13.3 ps of
setup; hold at the new register stayed at +0.1 ps at FF. That commit is
reverted (25a7cdb), since the release run of dc436a6 signs off without it.
A fourth hold buffer before the register would give that hold some
margin. CI (``.ci/run`` on a clean clone of 8cc0f25, empty HOME) passed 3
of 3 steps in 16 min 38 s while the release run went on.

Measurements on release 1.2's build after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ran on 2026-12-23 in the release clone of dc436a6 and its build
folder, after the run had ended, and changed no file that the run wrote.
They give the integration notes and the README the figures of release 1.2
that ``make signoff`` does not print.

``make port-clock-top TOP_PORT_CLOCK_CORNER=slow`` (then ``typ``, ``fast``)
on top-51::

  Port registers: 3094 clock pins (0 of SRAMs), 0 untimed
  slow: Insertion delay: mean 517.4 ps, latest 564.8 ps (u_array2.cmd_set[2]$_DFF_P_/CLK), earliest 481.1 ps (u_array3.cmd_write$_DFFE_PP_/CLK)
        Skew: 83.8 ps from first to last, 47.5 ps at most from the mean (limit 50.0)
  typ:  Insertion delay: mean 406.7 ps, latest 436.1 ps (u_array2.cmd_tag[24]$_DFF_P_/CLK), earliest 375.6 ps
        Skew: 60.5 ps from first to last, 31.1 ps at most from the mean (limit 50.0)
  fast: Insertion delay: mean 349.8 ps, latest 372.1 ps (g_ingress[3].u_ingress.port_header[24]$_DFF_P_/CLK), earliest 320.8 ps
        Skew: 51.3 ps from first to last, 29.0 ps at most from the mean (limit 50.0)
  Port clock: passed (each corner)

``make clock-branches-top TOP_CLOCK_DB=<top-51's 6_final.odb>`` at each
corner (late clock, the flow's extraction), partition clock pins::

  slow: u_bank0 352.1 ps, u_bank1 359.9 ps, u_bank2 353.0 ps, u_bank3 359.8 ps; 171.7 ps behind the pin
  typ:  u_bank0 283.9 ps, u_bank1 286.6 ps, u_bank2 285.0 ps, u_bank3 286.8 ps; 133.5 ps behind the pin
  fast: u_bank0 249.6 ps, u_bank1 248.7 ps, u_bank2 250.8 ps, u_bank3 249.1 ps; 114.3 ps behind the pin

Read from the run's files:

- Hold buffers of bank-51: 1,258 of the 37,352 cells of its routed netlist
  (891 inserted after the tree, 367 after global routing; 3.4%).
- Clock arrivals of top-51's 8,149 register clock pins in the sign-off
  timing: 462.3 / 499.7 / 558.9 ps (earliest, mean, latest) at SS, 363.6 /
  398.8 / 449.1 ps at TT, 312.2 / 346.8 / 390.3 ps at FF; the branch point
  ``clock_trunk_4`` switches at 214.3, 169.8 and 147.3 ps.
- bank-51's timing views at 10 ps of clock slew: clock tree paths of 157.0
  to 191.3 ps (slow), 122.8 to 148.6 ps (typ), 103.4 to 128.7 ps (fast).
- Pins of top-51's routed DEF: 917 on the south edge (553 on M5, 364 on
  M7), 712 on the north edge (193 and 519), 480 on each long edge; 592
  tie cells on the partitions' unused feedthrough inputs.

The bench on the head's RTL (dd1aaf4), outside the run: ``make
bench-smoke`` passes with a hit latency of 9 cycles to the array port from
each port to each bank (16 of 16), and ``make bench-ahb+ahb_reset_edge``
passes, with a CTRL write on H1 held 68 cycles until the walk ends.

Mutant checks with the review run's new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run left two top control mutants alive: 100 in the top and the
respin top (``u_bank1.t3_victim_valid`` stuck at 1) and 102 in the respin
top (``u_bank3.u_miss_table.active[2]`` stuck at 0). Mutant 100 takes a hit
one cycle behind a miss into an invalid way of tag 0 for a read of the
victim and fetches the line again. Mutant 102 lets a request that matches an
active entry overwrite the entry's victim tag, so a read of the victim
misses ahead of its write-back and takes stale data. The base caught 102 in
the storm run by its timing alone, and the respin's refusal of merges after a
fill has started moved the storm past it. The review run gained a test for
each: victim_ahead (5cd05b8) and victim_tag (3555071). Its length went from
63,810 to 65,023 cycles on the base.

``signoff run signoff/CONFIG.toml --only lock,design,bench,coverage,mutants``
then ran for each configuration on a clean clone of 3555071 (2026-12-23, 3
threads each, side by side). All four passed design, bench, coverage and
mutants (lock reads N/A there).

==================  ====================  ====================  ====================
configuration       all mutants           control mutants       survivors
==================  ====================  ====================  ====================
l2c_bank            29 of 30 (96.7%)      19 of 20 (95.0%)      15, control 108
l2c_bank_respin     29 of 30 (96.7%)      19 of 20 (95.0%)      15, control 108
l2c_port            26 of 30 (86.7%)      20 of 20 (100%)       3, 18, 19, 24
l2c_port_respin     26 of 30 (86.7%)      20 of 20 (100%)       3, 18, 19, 24
==================  ====================  ====================  ====================

Survivor 3 removes ``~in_flight[7]`` from the eligibility of slot 7 of
bank 1's wait buffer. Slot 7 is never occupied, since a group takes its
slot at the end of T3 and the input queue releases a group only while at
most four slots are occupied, with at most three groups (T1 to T3) not yet
counted. A probe of the wait buffers in all twelve bench runs found at most
seven slots occupied in any bank, and slot 7 never. The specification's
Wait buffer section counted three groups ahead of a released group where
there are two, and now counts two.

Layout of the repaired RTL (runs bank-50 to respin-top-50)
----------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran in a clean clone of
f2f906f with an empty HOME and an empty build folder, on the RTL of dd1aaf4
(twelve array credits, the AHB-Lite registers reset from the pin's register
stage, the coalescer's new mark). It built all four configurations from the
RTL to GDS in 42 minutes, then stopped at the partition respin's sign-off
run. Its frozen check failed the logic item on 31 registers: in this
synthesis the merge side and the resident side share one wait pin, and the
respin's gate on that pin passes the old wait unless the line matches, so
``t4_alloc``, ``t4_evict``, ``t4_line_miss``, the table's ``ahead_*``
registers and ``victim_pending`` read spare gates with their function
unchanged. d62a365 names them in the respin's ``frozen.except`` with that
reason (``signoff run --only frozen`` then passed). The remaining targets
(the partition respin's run, both tops' runs side by side, the own checks)
then ran in the same clone and build folder with that one file changed.
This is therefore not one uninterrupted ``make signoff``.

==================  ================================================================
run                 verdict
==================  ================================================================
bank-50             SIGNOFF PASS, 27 checks. Setup +8.3 ps, hold +14.8 ps, cell area
                    6,233.7 um2, 72.92 mW.
respin-bank-50      SIGNOFF PASS, 28 checks (after d62a365). Setup +8.1 ps. 16 spare
                    gates, 53 nets rerouted, no router violation.
top-50              SIGNOFF FAIL, 26 passed. Failed clocks: clock slew at TT 60.98
                    ps on 3 of 8,149 clock pins (at most 60), worst at
                    u_coalescer.g_slot[3].data[122]; failed electrical: load_slew3047/A at
                    0.3276 ns (at most 0.32). Setup +20.2 ps, hold +5.1 ps,
                    402.98 mW, DRC passed.
respin-top-50       SIGNOFF FAIL, 26 passed. Failed slack: setup -23.3 ps from the
                    respin's flop spare_6_flop_1 to the enable of ingress 3's head
                    gate (7 endpoints), hold -15.6 ps at FF from ahb_hwdata[1] to
                    spare_6_flop_1/D, and a minimum period of 1,017.1 ps at each
                    partition's clock pin, from the respin partition's slow view;
                    failed clocks (60.75 ps on 3 pins, worst at spare_64_flop_0) and electrical (9 pins, the
                    worst 0.3597 ns at the inputs of spare_2_oai22_1 and
                    spare_10_oai22_2).
==================  ================================================================

The respin partition's slow view carries a minimum period of 1,017.1 ps
because the flow's extraction reads its worst path, through the respin's
gates into ``t4_dirty_mask[2]``, at -17.1 ps, where the sign-off run reads
+12.2 ps on the same path (the flow's net capacitances are about 3% larger).
The path runs from the change's inverter in spare group 5 (y = 180 um) to
its OAI22 in group 6 (y = 212 um): the respin places each new cell at the
mean of the base pins it touches, and these two cells touch base pins 25 um
apart.

Own checks, with their results in this build:

============================  ==================================================
check                         result
============================  ==================================================
scan shift                    pass, 8 chains at each level and on the respin top
control outputs after reset   pass: bank 7, top 30, respin top 30
flat timing, top              pass: setup and hold meet at SS and FF
flat timing, respin top       FAIL: setup -23.3 ps at SS, as in its sign-off run
shift timing                  pass on the bank, the top and the respin top
SLVT share                    bank 20.1%, top 5.7%
channels                      pass, 9.96 um
IR split                      pass: VDD 0.305% + 1.219% = 1.524%, VSS 0.320% +
                              1.016% = 1.336%
spares                        bank 3.79% (farthest cell 21.4 um), respin 3.76%;
                              top 5.22% (24.9 um), respin top 5.19%
============================  ==================================================

Port-register skew at the top 38.0 ps at SS. Coverage 100% of lines and
branches at every level. Mutants: bank and its respin 96.7% and 95.0%; top
86.7% and 95.0%; respin top 86.7% and 90.0% (control survivors 100 and
102). The figures of these runs are not in
``runs/signoff.csv``, which keeps release 1.1's.

Release 1.1
-----------

Release 1.1 was built by ``make signoff THREADS=8 SIGNOFF_RECORD=--record``
in a fresh clone of d3e423b, with an empty HOME and an empty build folder,
at 19:26. The run rebuilt the partition, its ECO, views and respin, base 1.1
of the top, its ECO and its respin, and the hand-off views of all four
configurations, checked both respins (directed check on both netlists, the
partition's XOR and the top's first XOR), and signed off the partition and
its respin (runs bank-45 and respin-bank-45). After 64 minutes the kernel
stopped the top's moved-cell XOR for want of memory, because sign-off runs
outside the release run (the ``--release`` runs below) were going on beside
it, and make stopped with it before the tops' runs. The same checkout and build folder
then ran the remaining targets of ``make signoff`` as they stand in the
Makefile: ``signoff-xor-top`` (the XOR again and its moved-cell case), then
``make -j 2 signoff-top signoff-respin-top SIGNOFF_RECORD=--record`` (runs
top-45 and respin-top-45), then ``make own-checks``. No file was changed in
between. A single uninterrupted ``make signoff`` of all four configurations
was not run.

Every run and check of release 1.1, and its verdict:

==============================  ==============================================================
run or check                    result
==============================  ==============================================================
bank-45 (``l2c_bank``)          SIGNOFF PASS, 27 checks; the figures equal bank-44's (setup
                                +10.1 ps, hold +6.4 ps, power 70.7 mW, drop 0.380% and 0.322%)
respin-bank-45                  SIGNOFF PASS, 28 checks (setup +10.7 ps, hold +6.8 ps); 16
                                spare gates, 54 nets rerouted, T3 loop +88.6 ps
top-45 (``l2c_port``)           SIGNOFF PASS, 28 checks, levels on bank-45's PASS
respin-top-45                   SIGNOFF FAIL, 26 checks passed; failed coverage, mutants
                                and drc (see below)
partition respin checks         directed check passes on the respin netlist and fails on the
                                base; XOR of the 20 layers below M2 empty, the moved-cell
                                case fails as it must
top respin checks               16 spare gates and one spare flop, 51 nets rerouted, no router
                                violation; directed check passes on the respin netlist and
                                fails on the base; XOR of the 22 layers and datatypes below
                                M2 empty, the moved-cell case fails on 13 of them
hand-off views                  all four configurations, list naming d3e423b with no change
                                in the checkout; every hand-off SDC reads without the
                                sign-off procedures
own checks                      FAIL: flat timing of both tops (below); scan shift, X check,
                                shift timing, SLVT, channels and drop split pass
==============================  ==============================================================

Top-45 against top-44, from the sign-off runs:

======================================  =================  =================
figure                                  top-44             top-45
======================================  =================  =================
setup, SS                               +25.8 ps           +9.0 ps
hold, FF                                +4.6 ps            +6.1 ps
port register skew, SS                  41.5 ps            43.8 ps
clock slew, TT                          52.9 ps            54.4 ps
drop, VDD and VSS                       1.208%, 1.190%     1.207%, 1.017%
power, TT, workload                     391.1 mW           390.8 mW
cells after the ECO                     47,000             46,896
hold buffers after the tree             11,363 (top-41)    11,644 (25.9%)
SLVT share                              4.5%               5.4%
mutants, all and control                86.7%, 100%        86.7%, 100%
flat timing, setup at SS                +8.8 ps            -8.2 ps
======================================  =================  =================

The respin top failed three checks. Its coverage and mutant checks run the
directed ATOMIC_ALONE check as an extra bench, and in Verilator that check
reached its ``$fatal`` after ``$finish`` ("0 faults"), because a ``$finish``
takes effect only at the end of the time step. d4962b8 puts the failure in
an else branch, and 9ee8c94 rewords its comment, which Verilator had taken
for a pragma. The DRC deck found 3,570 markers of rule M4.W.3 (vertical M4
of an even multiple of the minimum width) at x near 5 to 9 um and 113 to
115 um, over the four partition copies, and the base top's run found none.
The respin partition's GDS lacked short M4 shapes that the base partition's
GDS has, for example at (42.7 to 47.5, 218.16) um in the partition, where
the two DEFs carry the same wires. They are the memories' M4 rails, which
the partition's ECO copies into its GDS after the merge, because a parent
sees the memories only as empty cells. The respin stage left that step
out, and the partition's own sign-off draws the rails from the LEF, so it
could not see the gap. a4ca838 adds the step to the respin stage. With it
the partition's M4 at the markers equals the base's. Release 1.0's
partition respin GDS lacks the rails in the same way.

After a4ca838 and 9ee8c94 the same checkout and build folder ran the
partition's respin stage again (respin-bank-46, the same 16 gates and
wires, its GDS now with the rails) and the top's respin stage on it
(respin-top-46, the same 16 gates and spare flop, 51 nets rerouted, no
router violation). Runs of the sign-off command limited to the checks that
had failed then passed on respin-top-46::

    PASS  coverage     3 of 3 items passed         (lines 1,139 of 1,139, branches 385 of 385)
    PASS  mutants      2 of 2 items passed         (all 26 of 30, 86.7%; control 19 of 20, 95%)
    PASS  drc          3 of 3 items passed

The XOR of the top's layers below M2 was not run again on respin-top-46,
whose change from respin-top-45 is the partition's M4 rails. Whole sign-off
runs of respin-bank-46 and respin-top-46 with ``--record`` were started at
21:59. The partition's respin gave SIGNOFF PASS with 28 checks. The top's
respin then ended with SIGNOFF FAIL, 28 checks passed and one failed::

    FAIL  levels       0 of 1 items passed
            fail l2c_bank: no run of its own has judged this GDS

The two runs went side by side, and the top's levels check did not find the
partition run's PASS on the rebuilt GDS, which that run gave only later.
Every other check passed, drc, coverage and mutants included. The top's
run must follow the partition's, and it has not been run again, so the
top's respin is still not signed off.

Flat timing of the top with the partitions' netlists misses setup at SS by
8.2 ps on base 1.1 (8.3 ps on the respin), on the path from
``g_ack[0].u_ack_queue.count[6]`` through bank 0's feedthroughs to bank
1's acknowledgement credit counter. The sign-off run, which times the
partitions by their views, gives that path +9.0 ps. The BUFx3 on bank 1's
clock pin moved the view-based slack from -4.0 ps to +6.0 ps in the flow,
but the flat path inside the partition still misses (``tb/pending``
flat_timing_top). Every other own check passes on both tops.

``signoff run --release`` on the partition and its respin (in the project's
checkout, on the same layouts) gave SIGNOFF PASS with 29 and 30 checks and
showed nothing open. It was not run on the two tops, whose release runs
came too late for it, and the respin top would fail it on the items above.


Release 1.0
-----------


Release 1.0 was built by one ``make signoff THREADS=8 SIGNOFF_RECORD=--record``
in a fresh clone of fae447b, with an empty HOME and an empty build folder.
The run rebuilt the partition, its ECO and views, the partition's respin,
the top and its ECO from the RTL, ran the sign-off command on each level
and revision, then the project's own checks and the hand-off views
(3 h 54 min at 8 threads). The runs are named bank-44,
respin-bank-44 and top-44. They repeat bank-39, its respin and top-41 with
the same scripts at the same thread count, and their timing, area, cell
and router figures are the same. What changed since those runs is the
partition's own bench, which now runs all twelve bench runs (0d67ba5,
fae447b), so the partition's power is taken on the workload run.

The sign-off command's ``lock`` check reads N/A in the clone, which has no
locked copy beside it. ``signoff lock`` in the project's own checkout
passes on the same files (4 of 4 locked files equal).

Partition (bank-44)
-------------------

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

====================  ===============  ===============
figure                bank-39          bank-44
====================  ===============  ===============
setup, SS             +10.1 ps         +10.1 ps
hold                  +6.4 ps          +6.4 ps
die                   20,482.6 um2     20,482.6 um2
cells (synthesis)     26,143           26,143
power, TT             68.2 mW (smoke)  70.7 mW (workload)
IR drop, VDD and VSS  0.375%, 0.32%    0.380%, 0.322%
own bench, all        70.0%            90.0%
own bench, control    70.0%            95.0%
====================  ===============  ===============

The power and the drop rose because the partition's power is now taken on
the sustained workload, which bank-39's bench did not run. The drop stays
under its 0.4% share. The own-bench rows count the mutants that the
partition's own bench catches alone, which is what binds at a release. With
the partition's extra benches bank-44 catches 29 of 30 (96.7%) and 19 of
20 control mutants (95.0%).

Partition respin (respin-bank-44)
---------------------------------

The respin rebuilt on bank-44 as on bank-39: 16 spare gates (3 INV, 2
NAND2, 4 NOR2, 7 OAI22), no spare flop, 54 nets rerouted, 0 router
violations, T3 loop +88.6 ps after the change. The XOR of the 20 layers
below M2 is empty, the moved-cell case fails as it must, and the directed
check passes on the respin netlist and fails on the base ("CHECK FAIL: the
entry took a merge after its fill started").

::

    PASS  frozen       6 of 6 items passed
            note: logic: frozen.except allows 442 changes
    PASS  slack        36 of 36 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=70.684 period_ns=1 setup_slack_ns=0.01073 hold_slack_ns=0.006841 ...
    SIGNOFF PASS l2c_bank_respin: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Top (top-44)
------------

The top's flow and ECO rebuilt top-41's layout on bank-44: after the tree
11,363 hold buffers in 44,923 cells, and after the ECO setup +25.5 ps at
the slow corner and hold +8.0 ps at the fast corner in its own timing, 23
cells changed, 59 nets rerouted, 0 router violations, 47,000 cells. ::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
            note: each l2c_bank counts with the 70.69 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/bank/l2c_bank_wait_buffer.sv:119: '~in_flight[s]' stuck at 0, ...
            note: survivor 18 (all): rtl/common/l2c_clock_gate.sv:10: ... scan_en inverted at pin SE of ...
            note: survivor 19 (all): rtl/common/l2c_lockup_latch.sv:11: ... clk stuck at 0 at pin CLK of ...
            note: survivor 24 (all): rtl/common/l2c_sram_64x256.sv:17: u_bank3.u_tag_low.chip_enable stuck at 1
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2c_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

====================  ================  ================
figure                top-41            top-44
====================  ================  ================
setup, SS             +25.8 ps          +25.8 ps
hold                  +4.6 ps           +4.6 ps
die                   110,567 um2       110,567 um2
power, TT             380.9 mW          391.1 mW
IR drop, VDD and VSS  1.208%, 1.189%    1.208%, 1.190%
clock slew, TT        52.8 ps           52.9 ps
port skew, SS         \-                41.5 ps
mutants, all          86.7%             86.7%
mutants, control      90.0%             100%
====================  ================  ================

The top's power rose with the partitions' (70.7 mW a copy, from 68.2 mW),
and its worst drop, in the south region, did not move. The replacement test
(0d67ba5) catches the two control mutants (98 and 109) that top-41's run
left.

Own checks and hand-off
-----------------------

Every own check passed on the release layouts (``own checks PASS``): scan
shift at both levels (8 chains of 1,013 and 1,014 flops in the partition,
5,052 to 5,093 at the top), the X check (7 and 30 control outputs known),
flat timing (setup +8.8 ps at SS, hold +6.4 ps at FF), shift timing with
``scan_en`` free (hold +45.7 and +12.7 ps in the partition, +16.0 and +6.4
ps at the top), SLVT (17.0% and 4.5%), channels, and the IR split::

    check_ir_split: pass  VDD sum drop 1.589% (at most 2.0%)
    check_ir_split: pass  VSS sum drop 1.512% (at most 2.0%)
    own checks PASS

The hand-off then gathered every view of the partition, its respin and the
top under ``build/handoff``, with its ``MANIFEST.txt``. The manifest names
the commit as fae447b "dirty", because ``--record`` had by then written the
run's figures to ``runs/signoff.csv``; those rows are committed after the
run. The top's respin is not built, so it has no views. The run ended with
exit status 0 after 3 h 54 min.

Not run or not judged
---------------------

- The sign-off command's ``lock`` check (N/A in the clone, see above).
- The top's respin, which does not fit in 30 spare gates (``tb/pending``
  top_respin), so its sign-off configuration was not run.
- ``--release`` was not run: open rows stand in ``tb/pending``.

