Karaganda-L2C constraints
=========================

Both levels of Karaganda-L2C, the top ``l2c_port`` and the bank partition
``l2c_bank``, run on one clock, ``clk``, in two modes. Each level has one SDC
for each sign-off mode and one for the layout flow. The partition has one
more for writing its timing views. All times are in ps and all loads in fF,
the units of the ASAP7 Liberty files.

Clocks and modes
----------------

=========  ========  ===========  ===============================================
mode       ``clk``   ``scan_en``  port budgets
=========  ========  ===========  ===============================================
``func``   1000 ps   0            by interface, below
``shift``  10000 ps  free         every port 4000/4000 at the top and 4500/4500
                                  in the partition
=========  ========  ===========  ===============================================

Every mode has 30 ps of setup and 8 ps of hold uncertainty. Cell and net
delays carry 5% derates, early and late. The SRAM macros have only a typical
Liberty view, so their cell delays carry 10% instead, set on their library
cells, and paths through them are estimates. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. ``rst_n`` is synchronous
and is timed like any data input. There is no asynchronous input.

Port delays count from the mean clock arrival at the registers. Each SDC
sources ``/opt/signoff/sdc.tcl`` and applies ``at_mean_arrival clk``, which
gives only ``-clock clk`` before the tree is built and adds the reference pin
of the register nearest the mean once it is. A flow must therefore source the
SDC again after clock tree synthesis, with ``clock_tree_built`` set to 1,
before it repairs timing. Synthesis and every other reader must be allowed to
read that file in ``/opt/signoff``.

Scan shift
~~~~~~~~~~

The ``shift`` mode leaves ``scan_en`` free at both levels. An ASAP7 clock
gate whose test enable is held at 1 passes no edge in the timer, so with the
port held high the flops behind every gate would have no clock and their
shift paths would go untimed. Free, ``scan_en`` reaches each clock gate's
test enable and each scan flop's ``SE`` pin as data, every gate passes its
edges, and every scan flop is timed at the shift period, from ``SI`` and
from ``D``.

``scan_en`` changes only while the clock runs at the shift period, so it is
timed as an ordinary input within one shift cycle, with no exception. Its
budget is the mode's, 4000 ps at the top and 4500 ps in the partition (see
`Partition budgets`_), which leaves the partition
10000 - 30 - 4500 = 5470 ps to reach its last ``SE`` pin or clock gate.

You can see the effect by counting the scan flops (cells with an ``SI`` pin)
whose clock pin has a clock arrival once a mode's SDC is read, on the
partition's placed layout with ideal clocks (run h7, SS).

==============================  ==========  ==========  ===============
mode                            scan flops  clocked     setup at ``SI``
==============================  ==========  ==========  ===============
``func``                        8027        8027        8027
``shift``, ``scan_en`` free     8027        8027        8027
``shift``, ``scan_en`` held 1   8027        1626        1379
==============================  ==========  ==========  ===============

The last row is the former shift mode, which left 6401 flops behind the 31
clock gates unclocked.

Files
-----

==================================  ===================  ============================
file                                read by              differs from the mode's SDC
==================================  ===================  ============================
``constraints/l2c_port.func.sdc``   sign-off ``func``
``constraints/l2c_port.shift.sdc``  sign-off ``shift``
``constraints/l2c_port.flow.sdc``   synthesis, the flow  ``scan_en`` free
``constraints/l2c_bank.func.sdc``   sign-off ``func``
``constraints/l2c_bank.shift.sdc``  sign-off ``shift``
``constraints/l2c_bank.flow.sdc``   synthesis, the flow  ``scan_en`` free
``constraints/l2c_bank.views.sdc``  timing views         ``scan_en`` free,
                                                         no driving cell
==================================  ===================  ============================

Each file stands alone, because the flow copies its SDC into its results and
writes it out again at every stage. The sign-off configurations in
``signoff/`` name the mode SDCs, and the design descriptions in ``designs/``
name the flow's.

The flow's SDC
~~~~~~~~~~~~~~

The layout flow works from one SDC, the functional one with ``scan_en`` left
free, for the reason given under `Scan shift`_. Hold does not depend on the
period, and the functional budgets leave less of the cycle than the shift
ones at every port. The functional period therefore repairs shift hold and
covers shift setup on every path. Paths from ``scan_en`` itself are timed
at the functional period too, from an input delay of 500 ps at the partition
and 0 at the top. That is stricter than the test needs and costs only
buffers in the enable's tree, but it needs no exception. The ``shift`` mode
times the same paths in one shift cycle.

Timing views
~~~~~~~~~~~~

Write the partition's Liberty views from ``l2c_bank.views.sdc``, one corner
in each session. The file has no ``set_driving_cell``, because the timing
model would count the driver's delay at the clock pin into every arc, and the
top would then read hold that much better than it is. It
leaves ``scan_en`` free so that the views keep the arcs of the scan ports,
which the top's shift mode times. The model carries no clock uncertainty.
The top adds its own.

Top-level budgets
-----------------

These are the specification's budgets, as input and output delay in ps.

==============  =============================================  ==========
interface       ports                                          ``func``
==============  =============================================  ==========
network         ``net*``                                       500 / 500
AHB-Lite        ``ahb_*``                                      550 / 550
data array      ``array*``                                     400 / 400
next level      ``next*``                                      450 / 450
reset and scan  ``rst_n``, ``scan_en``, ``scan_in``,           500 / 500
                ``scan_out``
==============  =============================================  ==========

Every minimum delay is 0.

Partition budgets
-----------------

One partition layout serves all four copies, so each pin takes the budget of
the copy that has the farthest to go. The data-array pins and ``rst_n`` face
a register of the top within about 20 um: the data-array port registers in
the outer strips and the last stage of the reset pipeline. The near copies
(bank0, bank2) take their crossbar lanes and return their acknowledgements
straight across their south edges. The far copies (bank1, bank3) reach the
south region only through the feedthroughs of the near copy below them, and a
near copy reaches its next-level slice in the north region only through the
far copy above it. Every hop across the middle channel is a short straight
wire between aligned pins.

The budgets follow from the kit's SS figures, with the 5% derate on delays.

=======================================================  ====
figure (SS, RVT)                                         ps
=======================================================  ====
top register clock to output (``SDFHx1``)                70
``BUFx4`` driving 12 fF (flop pin and 60 um wire)        62
top register setup                                       49
clock skew between the two levels' registers             30
feedthrough, four ``BUFx4`` stages over 390 um (below)   355
=======================================================  ====

The 30 ps of skew is the bound that sign-off puts on the registers at ports,
and the top meets it by balancing its tree to the partition's clock-pin
latency (the Karaganda-L2C specification, section Clocking).

Pins facing a register
~~~~~~~~~~~~~~~~~~~~~~

An input arrives 70 + 62 + 30 = 162 ps after the mean clock edge, and an
output must be at the pin 62 + 49 + 30 = 141 ps before the next one. Both are
rounded up to 200 ps, which leaves margin for a wire three times as long as
planned.

Feedthroughs
~~~~~~~~~~~~

A feedthrough bit (``ft_north_in`` to ``ft_north_out``, ``ft_south_in`` to
``ft_south_out``) is a wire of about 390 um across the partition, with a port
buffer at each end and a repeater in each of three rows at about a quarter,
a half and three quarters of the height. Placed, the worst bit takes 347 ps
at SS. The global route detours the runs that cross the band of the tag
SRAMs, where the feedthroughs share the vertical tracks with the partition's
own wires, and the worst bit then takes 399 ps (run bank-20, in the bank's
feedthrough record). The feedthrough is given 420 ps.

Its inputs face the lane registers of the far copies, which share the south
region under each column with the near copy's own, and the north region's
slices. Such an input arrives 70 + 62 + 30 = 162 ps after the edge, rounded up
to 200 ps. The output budget is the rest of the cycle,
1000 - 30 - 200 - 420 = 350 ps.

The far copy and the near copy's next level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A far copy's crossbar and credit inputs (``xbar_*``, ``ack_credit``) are
launched by the lane register (E3) and the acknowledgement queues in the south
region and cross the near copy's north feedthrough. They arrive
70 + 62 + 420 + 30 = 582 ps after the edge, rounded up to 600 ps, which leaves
18 ps for the hop. The partition then has 1000 - 30 - 600 = 370 ps from these
pins to its registers. Note that the budget binds the near copies as well,
which take the same pins straight from the south region.

A far copy's ``ack_valid``, ``ack_source``, ``xbar_credit`` and ``init_done``
cross the near copy's south feedthrough to the acknowledgement queues and the
walk-done register in the south region. They must leave the pin
420 + 62 + 49 = 531 ps before the next edge, rounded up to 550 ps. The skew is
counted once, in the partition's own uncertainty, and the 19 ps left over
covers the hop.

A near copy's ``next_miss_*`` and ``next_fill_ready`` cross the far copy's
north feedthrough to the slice in the north region, which is the same path
shape, so they also get 550 ps. Its ``next_fill_*`` and ``next_miss_ready``
are launched by the slice and cross the far copy's south feedthrough, arriving
70 + 62 + 420 + 30 = 582 ps after the edge, rounded up to 600 ps.

Scan ports and summary
~~~~~~~~~~~~~~~~~~~~~~

The scan ports keep the top's own 500/500, because their functional setup is
not checked at the top (see `Exceptions`_), and ``scan_en`` is held in
``func``. In ``shift``, ``scan_en`` reaches the far banks through about 550 um
of the spine's buffer tree, some 450 ps at SS, so every partition port gets
the top's 4000 ps plus 500 ps.

================================  =============================  =========  ===========
pins                              face                           ``func``   ``shift``
================================  =============================  =========  ===========
``xbar_*``, ``ack_credit``        lane registers and ack         600        4500
                                  queues, through a feedthrough
``ack_valid``, ``ack_source``,    ack queues and walk-done       550        4500
``xbar_credit``, ``init_done``    register, through a
                                  feedthrough
``next_*``                        next-level slices, through a   600 / 550  4500 / 4500
                                  feedthrough
``ft_*``                          as above, and the next copy    200 / 350  4500 / 4500
``array_*``                       array port registers           200 / 200  4500 / 4500
``rst_n``                         reset pipeline                 200        4500
``scan_en``, ``scan_in``,         top ports and lockup latches   500 / 500  4500 / 4500
``scan_out``
================================  =============================  =========  ===========

Every minimum delay is 0, as at the top's own ports. The earliest arrival
from a top register at FF is its clock to output (30 ps) and one buffer
(27 ps), which covers the 30 ps of skew with 27 ps to spare, and a path
through a feedthrough arrives later still. Any hold shortfall across the
boundary shows in the top's timing through the partition's fast view and is
repaired on the top's side. The same values stand as ``[[timing.port]]``
entries in ``signoff/l2c_bank.toml``, and every SDC of the partition carries
them, the flow's included, so that the flow repairs to them.

Exceptions
----------

==========================================  =====  ================================
constraint                                  SDC    reason
==========================================  =====  ================================
``set_case_analysis 0`` on ``scan_en``      func   functional mode, both levels
setup false path to the banks' ``scan_in``  top    shift data only, see below
setup false path through the banks'         top    shift data only, see below
``scan_out``
setup false path to ``scan_out``            top    shift data only, see below
setup false path from the partitions'       top    shift data only, see below
reset stages to ``SI`` pins
==========================================  =====  ================================

The top's chains run from its own flops through bank0, bank1, bank3 and
bank2, with a lockup latch behind each bank's ``scan_out``. The latch is
transparent while the clock is low, so in ``func`` a bit could pass it only
from 500 ps on, and would then still have to cross up to 360 um to the next
bank, or reach the ``scan_out`` port against its 500 ps output delay. That
setup cannot be met at 1 GHz, and it need not be, for these reasons:

- The stitching connects each bank's ``scan_in`` bit to the ``SI`` pin of the
  first flop of its chain and to nothing else, and each lockup latch feeds
  only the next ``scan_in`` or a ``scan_out`` port.
- An ``SDFH`` flop loads ``SI`` only while ``SE`` is high. In ``func``,
  ``scan_en`` is held at 0, so no value on these paths reaches a state.
- ``scan_out`` is read only by the tester, in shift.

The last reset stage of each partition stands in the spine beside the
partition's ``rst_n`` pin, but the stitching takes its flops in their place
after the first placement, so their scan successors can stand in an outer
strip or a region, up to 300 um away around a partition. In ``func`` the
same argument holds for those links: each one ends at an ``SI`` pin, which
no flop loads while ``scan_en`` is 0. Timed at 1 GHz, one such link missed
setup by 36 to 41 ps after the tree (run top-39), and the repair had laid a
chain of buffers through the strip that crossed the partition.

The equivalence check proves it: each level's netlist, with ``scan_en``
held at 0 and the scan outputs taken off, is equal to its RTL, which has no
scan path at all (``make equiv-bank``, and the sign-off command's
``equiv`` check at both levels).

The ``shift`` mode times the same paths at 10 ns with setup, and both modes
check their hold. The false paths are setup only, so every port keeps its
hold check.

Sign-off configurations
-----------------------

``signoff/l2c_bank.toml`` and ``signoff/l2c_port.toml`` include the locked
limits and name the mode SDCs, the build results and the memories with the
project's own models. The top takes the partition as a hardened block, with
the LEF, GDS and three corner views of the partition's build. Scan is
inserted by the flow, so both list ``scan_in`` and ``scan_out`` as inserted
ports and hold ``scan_en`` at 0 for the equivalence checks. The top allows
the 32 lockup latches of its chains.

The top's IR analysis feeds each rail at its micro-bumps. Each rail's bumps
lie on a 40 um grid in three columns, with the VSS rows 20 um above the VDD
rows, and
each bump feeds its rail's M9 straps under its 16 um pad at three points
along each strap. ``make bump-sources`` computes these points from the top's
DEF into ``build/constraints/bump_sources.toml``. Copy them into the
``[power]`` table whenever the M9 straps move. The partition is fed over its
M6 supply pins, on which the top's via stacks land.

Checks
------

``make early`` runs the early sign-off checks (lock, SDC against the limits,
constrained endpoints, exceptions and taps) at both levels. It reads the
placed DEF where the flow has one, else the synthesized netlist. Set
``EARLY_BANK`` or ``EARLY_TOP`` to point it elsewhere. The top reads the
partition's views from ``EARLY_BANK_VIEWS`` and treats the partition as a
black box until they exist. ``make signoff-sources`` runs the lock, design
and bench checks at both levels. Each run writes to its own folder under
``build/constraints/``.
