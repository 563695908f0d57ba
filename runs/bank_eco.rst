Bank: timing ECO of the routed bank-27
======================================

The routed bank of run ``bank-27`` missed setup at SS by 5.4 ps on seven
register inputs, five of them in ``t3_victim_tag`` and two in the input
queue's ``stored[23]`` bits. Hold and routing were clean. Rather than run
the whole flow again for a few picoseconds, the routed database is now
repaired in place by a stage of its own, ``make eco-bank``, which writes the
flow variant ``eco`` beside the base results.

How the stage works
-------------------

``eco-bank`` copies the base's ``6_final.odb`` and ``6_final.sdc`` into
``results/asap7/l2c_bank/eco/`` as ``6_0_routed`` and runs
``flow/scripts/bank_eco_timing.tcl`` on the copy. The script extracts the
routed wires, reads them into each corner as SPEF and reads the flow SDC
again, so that the port budgets count from the routed tree as in the stage
reports. It then repairs setup at both
corners by sizing and buffering only (no pin swaps, copies, buffer removal,
tree changes or cell moves), and hold only where it is under its margin. The
margins are ``BANK_ECO_SETUP_MARGIN`` and ``BANK_ECO_HOLD_MARGIN``, 3 ps each.

Every cell that was not resized or added is locked around
``detailed_placement``. The wires of each net on a resized, added or moved
cell are destroyed, and the incremental global route and detailed route
wire them again. After fill and ``global_connect`` the script times the
result at both corners, writes ``eco_timing.rpt`` and ``6_1_fill.odb``, and
stops with an error on any router violation or negative slack. The stock
flow's ``do-6_report`` and ``do-gds`` steps then write ``6_final.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds`` of the variant, the stage report
runs on ``6_1_fill``, and the spare check runs on the new DEF.

Note that the repair moved 14 neighbours of upsized cells by one site, so
their nets are rerouted too. The repair itself also takes the wires off
every net that it changed while it searched (300 nets, GRT-1347), and the
incremental global route took 386 nets in all.

The ECO on bank-27
------------------

The run took one minute on 4 threads::

    make eco-bank BUILD=build/h10 THREADS=4

The base results of ``bank-27`` were copied into ``build/h10/bank`` first,
so that the run's own base folder stays as it is. From the stage log::

    [INFO RSZ-0051] Resized 22 instances: 19 up, 0 up match, 2 down, 1 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0092] ECO reroutes 99 nets of 36 cells.
    [INFO DRT-0199]   Number of violations = 0.

No buffer was added. RSZ-0062 refers to the 3 ps margin, not to a miss.
The feedthrough ``ft_north_in[166]`` to ``ft_north_out[166]`` was already
the next path
(+0.7 ps) in the base and stayed there, because sizing does not shorten its
wire. A second run with a 6 ps margin resized 37 cells and left the same
+0.7 ps, so the smaller margin was kept.

The table gives the figures of ``eco_timing.rpt`` (extracted, each corner
on its own) and of the stage report on ``6_1_fill``.

============================================  ==========  ==========
figure                                         bank-27     ECO
============================================  ==========  ==========
setup at SS, worst (ps)                        -5.43       +0.74
setup at SS, total (ps)                        -18.62      0
setup at SS, endpoints failing                 7           0
setup at FF, worst (ps)                        +108.70     +108.64
hold at SS, worst (ps)                         +35.08      +35.08
hold at FF, worst (ps)                         +7.96       +7.96
T3 loop, registers only (ps)                   +147.0      +146.8
router violations                              0           0
cells (without fill and taps)                  35,876      35,876
cell area (um2)                                6,087.6     6,088.2
============================================  ==========  ==========

The first failing end, ``t3_victim_tag[12]``, went from -5.43 to +16.73 ps,
and the input queue's ``g_entry[6].stored[23]`` to +5.52 ps. The router's
own check of the final database (``detailed_route -check_only``) also found
no violation.

The stage was also seen to fail. With ``BANK_ECO_SETUP_MARGIN=-100`` the
repair changes nothing, and the run stops before the final report::

    [ERROR FLW-0093] ECO left setup slack -5.43 ps at slow

Equivalence
-----------

The project's equivalence check was run on the ECO netlist, as
``equiv-bank`` does for the placed one::

    make equiv-bank BUILD=build/h10 THREADS=4 \
      BANK_RESULTS=$PWD/build/h10/bank/results/asap7/l2c_bank/eco BANK_EQ_STAGE=6_final

It ended after 10 minutes with no answer, which is a failure, not a pass::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: 599 registers have no partner

The registers that it names without a partner are spare flops and
clock-gate copies, which the flow adds before the tree. The base's own
``6_final.v`` of ``bank-27`` gave the same verdict, with the same 599
registers, after 9 minutes (``BUILD=build/h10f``, ``BANK_RESULTS`` at the
base), so the check does not yet reach a netlist after the tree, with or
without the ECO.

The ECO netlist was also compared with the base's ``6_final.v`` cell by
cell, by a one-off script outside the flow. Both have 35,884 instances with the same names and the same
connection on every pin, and the 22 cells that differ keep their function
(``AO21x1`` to ``AO21x2``, ``INVx1`` to ``INVx2``, a threshold swap of
``AO332x1``, and the like). The ECO therefore changes no logic, but no
formal proof against the RTL was obtained.

What is not checked
-------------------

Sign-off has not been run on the ECO. To read it, ``signoff/l2c_bank.toml``
needs ``results`` in ``[vars]`` pointed at the ``eco`` variant
(``$build/results/asap7/l2c_bank/eco``), with ``build`` at the folder that
holds it. The ``synth`` netlist stays as it is, because the ECO only sizes
cells.

Commits
-------

The ECO stage of this record landed in commit 1f77088 (with its settings in f59506e); ``bank-27`` ran the flow of 36eef8c on RTL f95d15d.
