Bank: feedthrough pins and repeaters
====================================

The bank partition now carries two feedthrough buses across its full
height: 238 bits north (``ft_north_in`` to ``ft_north_out``) and 137 bits
south (``ft_south_in`` to ``ft_south_out``). Runs ``bank-18`` to ``bank-24``
placed the RTL of commit f95d15d with the new outline, pins and repeaters.
Each ran ``make gpl-bank`` and ``make place-bank``, and was judged on the
placement and on a global route of it with the flow's layer settings
(``make ft-report-bank``, with ``BANK_FT_ROUTE=1`` for the route). The flow
files were not committed at these runs. Only the layout of ``bank-20``,
which is the flow as it stands, was kept. No run went past placement.

Outline and pins
----------------

The outline is 51.95 x 394.2 um (1,460 rows of 0.27 um), or 20,478.7 um2
against the goal of at most 20,500. The bank's flow settings derive its
height from the routed cells and macros of ``bank-17`` at 54%, with the
feedthroughs' port buffers added and their repeaters counted whole. The
macro column is unchanged.

The pin script places every pin of the south and north edges on a track of
M3 or M5, with each north pin at the x and on the layer of the south pin
that it faces in the copy above. The pairs take every second track of both
layers, clear of the M5 straps. ``init_done`` is now on the south edge.

=====================  =====================  ===========================
columns                x (um)                 south pin / north pin
=====================  =====================  ===========================
375 west of the tags   0.66 to 17.51          crossbar, ``ack_credit``,
                                              acknowledgements / feedthrough
                                              ends (``ft_north_out``,
                                              ``ft_south_in``)
375 over the tags      17.72 to 51.37         feedthrough ends
                                              (``ft_north_in``,
                                              ``ft_south_out``) / next level
=====================  =====================  ===========================

A feedthrough's input and output therefore stand about the width of the
tags apart. ``make check-ft-pins-bank`` compares every pair in a placed DEF
and passes on ``bank-20``::

    pass  454 of 454 pairs at one x on one layer

``make test-check-ft-pins-bank`` shows it refusing a north pin off its
partner's track and a pair on two layers.

Repeaters
---------

After global placement, the flow replaces what lies between the two ports
of each feedthrough with a port buffer (``BUFx4f``) beside each pin and one
repeater (``BUFx6f``) in each of three blocks. The flow's buffer removal
leaves both ports of a feedthrough on one net, so the output gets a net of
its own first. Every new cell is fixed and kept from the repairs, and the
equivalence check of the placed netlist passes (``make equiv-bank``).

The first block fills the full-width rows between the tags and the state
group (109.6 to 111.5 um), the second stands at half the height (196.0 to
198.2 um, 8.6 um from the clock pins' edge) and the third at 290.3 to
293.0 um. Each path's repeater stands at 10%, 50% and 80% of the way from
its south pin's x to its north pin's x, so that the jog between the two
pin columns falls in the shorter runs.

Placement
---------

``bank-18`` put the pin field at the west end of both edges (0.5 to
34.4 um), with each feedthrough's input and output in neighbouring columns,
``BUFx4f`` cells throughout and the blocks beside the west edge at a
quarter, half and three quarters of the height. Every run was under
120 um, but the feedthroughs took up to 386.4 ps from pin to pin. Each
stage of about 100 um cost 80 ps, half of it in the wire. With every
feedthrough cell of that placement swapped, ``BUFx6f`` gave 350.7 ps and
``BUFx12f`` 337.1 ps, so the repeaters are ``BUFx6f`` from ``bank-19`` on. The port buffers stay
``BUFx4f``, because ``BUFx6f`` there too would take the outline past
20,500 um2.

``bank-19`` moved the whole pin field over the tags and the first block
into the rows above them. ``bank-20`` keeps only the feedthrough columns
over the tags and moves the crossbar and acknowledgement columns west of
them. Its placement meets the aims, and its setup slack (-1.8 ps) is a
path from ``u_ages.u_macro`` into the T3 stage, not a feedthrough.

Global route
------------

The global route of every run detours the runs that cross the tags. In
``bank-20`` nearly all of them miss 120 um, and the rest pass:

==========================================  =====  ========  =====  =========
run of ``bank-20``                          nets   over 120  mean   longest
==========================================  =====  ========  =====  =========
south port buffer to first block (north)    238    232       148.1  194.9 um
first block to south port buffer (south)    137    129       134.7  168.2 um
first to second block (north)               238    47        112.6  153.3 um
every other run                             1,637  7         \-     123.1 um
==========================================  =====  ========  =====  =========

One such net climbs over the tags on M5 and leaves its column on M6
several times::

    [INFO GRT-0237] Net ft_north_68_in_net global route wire length: 194.94um
    [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 143% near (41.0, 65.0) um.

The band of the tags (13 to 107 um) has no rows over its widest 33 um,
where M1 to M4 are the SRAMs' own and the SRAM grid's straps take part of
M5. The route guides of ``bank-20`` cross the middle of that band with
1,234 nets, 375 of them feedthroughs and the rest the bank's own logic,
against an estimated 1,400 vertical tracks. Logic nets fill M5 over the tags
wherever the rows beside them are full, so the feedthroughs find no
straight column. The feedthroughs then take up to 398.6 ps, and the
forwarded row from ``t4_half_ways[1]`` to ``t3_hit_data`` misses setup by
105.3 ps on the routed wires.

Trials against the crowding, all on the layout of ``bank-20``:

- ``bank-21`` set the tag SRAMs' M5 straps at twice the pitch (only in that
  run).
- ``bank-22`` made the outline 56.97 x 359.37 um, which puts 5 um more rows
  beside the tags.
- ``bank-23`` inserted the repeaters before global placement, so that the
  placer sees their wires.
- ``bank-24`` put the south port buffers at the top of the crossbar channel
  (about 11 um from their pins), which shortens the run across the tags.
- A routing rule that caps each feedthrough net at 120 um, so that these
  nets are routed first, was tried in the route sessions of ``bank-20``,
  ``bank-22`` and ``bank-24``. It needs a command of the layout program
  (see ``tools/``) and is not in the flow.

Figures
-------

Delays run from pin to pin at the slow corner. For ``bank-18`` and
``bank-19`` they also hold the input's driving cell (about 3 ps).

===================================  ========  ========  ========  ========  ========  ========  ========
Figure                               bank-18   bank-19   bank-20   bank-21   bank-22   bank-23   bank-24
===================================  ========  ========  ========  ========  ========  ========  ========
Setup slack, placement (ps)          -39.5     -43.5     -1.8      -4.4      -19.6     -10.1     -26.2
Longest run, placement (um)          115.2     117.5     119.3     119.3     119.2     119.3     109.2
Worst slew, placement (ps)           125.5     129.9     132.6     132.6     131.6     132.6     115.5
Worst delay, placement (ps)          386.4     346.3     346.6     346.6     324.6     346.6     342.9
Global route overflow (gcells)       3         0         0         0         0         0         0
Runs over 120 um, global route       390       397       415       367       351       412       336
Longest run, global route (um)       220.7     250.8     194.9     177.3     190.9     196.1     216.1
Worst slew, global route (ps)        289.8     322.7     242.2     223.5     220.1     230.2     251.2
Worst delay, global route (ps)       471.7     444.2     398.6     391.8     366.1     393.4     406.9
Setup slack, global route (ps)       -247.8    -141.6    -105.3    -139.7    -94.6     -128.7    -135.3
Cell area (um2)                      5,236.7   5,293.4   5,284.1   5,285.2   5,253.6   5,282.0   5,290.5
===================================  ========  ========  ========  ========  ========  ========  ========

With the routing rule, the route of ``bank-20`` left 142 runs over 120 um
(up to 213.8 um and 397.5 ps), that of ``bank-22`` 177 (358.9 ps) and that
of ``bank-24`` 66 (406.8 ps). The rule lowers the count, but the worst
feedthroughs still detour.

Open
----

``bank-20`` meets the aims at placement (every run under 120 um, 132.6 ps
of slew and 346.6 ps from pin to pin at most) and has no overflow at global
route, but its routed feedthroughs miss both the 120 um and the 350 ps.
None of the trials cleared that. The band of the tags needs either fewer
logic nets across it or more tracks than 51.95 um of width and M6 give, for
example feedthroughs routed over the bank at the top level, or a wider
bank together with the routing rule. The flow's constraints carry the
feedthrough budgets of 250 ps in and 350 ps out. The floorplan check still
holds the old outline and pin sides (``init_done`` on the west edge, no
``ft_*`` entry), so it fails on these layouts. The clock tree, routing and
sign-off were not run.

Commits
-------

The runs of this record were made on working-tree states of RTL f95d15d; their scripts and settings, in the state of ``bank-20`` with the pin scheme changed later to M5 only, landed in commit 36eef8c.
