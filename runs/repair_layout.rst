Layouts of the repaired RTL
===========================

The RTL of dd1aaf4 repairs three bugs of release 1.1: twelve data-array
credits a bank, the AHB-Lite registers reset from the pin's register stage,
and a coalescer mark that bounds a head's wait. These runs laid out both
levels and both revisions on it, in a scratch checkout with 8 threads, to
find what the new layouts need before the release run. Each is a run of
``make final-bank eco-bank views-bank``, the respin targets, ``make
final-top eco-top`` and the top's respin, as ``make signoff`` orders them.

The bugs and their tests
------------------------

Each bug has a test in the bench that fails on the RTL before dd1aaf4 and
passes on it. The runs below were made in the simulator with the bench of
dd1aaf4, once on the ``rtl/`` of aeaa4ba in a scratch copy and once on the
repaired RTL.

==============================  ==========================================  ==========================================
bench run                       RTL of aeaa4ba                              repaired RTL
==============================  ==========================================  ==========================================
``workload,credit_loop``        FAIL: the workload takes 2.675 requests a   PASS: 4.000 requests a cycle with each
                                cycle with each credit on the fifth edge    credit on the fifth edge; read, write and
                                after the array takes the command;          rotating hits 4.000 at five edges, reads
                                ``credit_loop`` gives 2.672 at five edges   4.000 at one to four
                                and 4.000, 3.556, 3.200, 2.908 at one to
                                four
``ahb,ahb_reset_edge``          FAIL: a CTRL write of 0 with its address    PASS: the write is held 68, 67 and 66
                                phase on H1 completes with no wait state    cycles (H1, H2, H3) until the walk ends,
                                and CTRL reads 1 (the same on H2 and H3)    then taken; CTRL reads 0 and STATUS 1
``merge`` and the wait tests    FAIL: 2 heads wait more than 17 access      PASS: at most 12 access commands (25
                                commands (case a 267 commands and 536       cycles) in case a and its variants, 12
                                cycles, case b 289 and 290)                 (12 cycles) in case b; the same on the
                                                                            respin's RTL
==============================  ==========================================  ==========================================

With ``+credit_edges=6`` the credit loop gives 3.692 requests a cycle
(12 / 13), so five edges is the longest return that keeps one command a
cycle. ``make eco-test-wait`` failed on the RTL of aeaa4ba with waits of
211, 211 and 790 cycles (respin copy) and passes on dd1aaf4 on both copies,
with the worst waits 13 cycles against a bound of 14 and 66 against 68.

The first CI run of dd1aaf4 failed the top's mutant bar, 25 of 30 (83.3%):
with twelve credits the fills run no longer ran a bank out of credits, so a
fill beat never waited in the fill buffer's head, and a mutant of the held
head's data survived. fc626a7 spends every credit of the bank in the last
round of each bank before the fill beats arrive. The top's bench, coverage
and mutant checks then passed, with 27 of 30 and 19 of 20 mutants caught
(``signoff run signoff/l2c_port.toml --only bench,coverage,mutants``).

Partition
---------

=========  ======================================================  =========  =========  =========  ===========
run        change                                                  place      tree       route      after ECO
=========  ======================================================  =========  =========  =========  ===========
bank-47    twelve credits                                          -8.8 ps    -36.6 ps   -26.0 ps   -3.02 ps
bank-48    the returned credit selects between two sums            -9.0 ps    -26.5 ps   -23.1 ps   +2.2 ps
bank-49    bank-48's routed base, the ECO with the loop's margin                                    +8.8 ps
=========  ======================================================  =========  =========  =========  ===========

The columns are the stage reports' worst setup slack at SS.

bank-47 ended its two ECO rounds at -3.02 ps on two endpoints. The worst is
``ack_credit[1]`` into ``g_ack_credits[1].u_ack_credits.count[2]``: 600 ps
of input budget, four repeaters and then two full adders of the counter's
sum before the register. The same counter closed the path that flat timing
of release 1.1's top missed by 8.2 ps. In dd1aaf4 the returned credit only
selects one of two sums of the counter's other terms.

bank-48's two ECO rounds went from -23.1 ps through -20.1 ps to -2.4 ps,
on seven endpoints of one input path, ``xbar_data[40]``, which runs 315 um
from the south edge to the input queue through twelve inverters. A third
round (13a262c) met setup at +2.2 ps, but the three rounds left the
miss-status loop at +114.8 ps against the 150 ps that the base keeps for the
respin's term: repair, which times against the clock, had put a pair of
INVx1 on a loop net (100.5 ps on one of them) for the input paths. A margin
in the form of t3_margin.sdc, 180 ps of uncertainty at the table's clock
pins, made the ECO see -80.2 ps on paths from the ports into the table's
``send`` registers, which the loop does not include, and it could not
repair them. bank-49 reads a maximum delay of 850 ps from registers into the
table's registers instead (2c2b4ce): the three rounds went from -20.2 ps
through -3.7 ps to +8.8 ps, with the loop at +185.7 ps.

The sign-off run of bank-48 (not recorded) passed 27 checks, drc and
mutants included, and failed only ``record``, against release 1.1's
figures: cell area 6,234.2 um2 against 6,056.4 and power 72.92 mW against
70.69. Its setup slack read +9.5 ps and hold +14.8 ps.

The partition's respin on bank-48 took 16 spare gates and rerouted 54 nets
with no router violation; its directed check passes on the respin netlist
and fails on the base.

Top
---

top-48 was built on bank-48's views. After the tree its worst path was
``ahb_hwdata[0]`` into ``u_ahb.hrdata[0]`` at -41.8 ps, and routing left
three shorts on M6 over ``u_bank0`` and ``u_bank2``: the repeaters
``load_slew2480`` and ``load_slew2487`` of the two near banks' reset nets
stood in the outer strips, 56 um from their input's driver and their load
in the spine, so each route crossed a partition. The first ECO round's
router kept them and added five more, and extraction refused the layout
(RCX-0577). With 2c2b4ce the ECO routes again where violations are left,
after moving such a buffer to the middle of its nets: one retry moved
three cells, routed 11 nets and left no violation.

======  ==================  ==================
round   setup, SS           hold, FF
======  ==================  ==================
routed  -20.3 ps            +5.4 ps
first   +10.8 ps            +3.7 ps
second  +10.7 ps            +8.0 ps
third   +18.5 ps            +8.0 ps
======  ==================  ==================

Five of the clock buffers that the ECO's master list names (from top-45)
do not exist in top-48, and the ECO warns of each.

Flat timing of top-48 with bank-48's netlist and parasitics under every
partition copy (``make flat-timing``) passes: setup +13.6 ps at SS and hold
+8.0 ps at FF in the function mode, and the shift mode passes at both
corners.

The top's respin on top-48 found its change by function, as on base 1.1:
the least cut is 8 gates on 6 nets, and the whole change takes 20 gates
and one spare flop against 30, with no hold buffer. It rerouted 56 nets
with no router violation, and its directed check passes on the respin
netlist and fails on the base.

The spare check (``make check-spares``, 15ba274 for the respin's rule)
gave:

============  ===========  ==============  ====================================
layout        spare share  farthest cell   note
============  ===========  ==============  ====================================
bank-48       3.79%        21.4 um
respin        3.76%        21.4 um         16 spares used
top-48        5.21%        24.9 um
respin        5.18%        24.9 um         21 spares used; groups 2, 3 and 6
                                           have no INV, NOR2 and OAI22 left
============  ===========  ==============  ====================================

The first version of the check failed the respin top on those three groups;
15ba274 counts a kind that a change used up as held.
