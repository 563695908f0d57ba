Respin changes
==============

The next stepping of Karaganda-L2C carries two metal-only changes, one in the
bank partition and one in the top. Each is kept here as a patch against the
RTL of commit dd1aaf4, which repairs the credit loop, the AHB-Lite reset and
the coalescer's mark, and the bench patch against the bench of that commit. The RTL, bench and scripts stay as they
are, so that make rebuilds the base database from them, and make applies the
patches to copies under ``BUILD/eco/``. A patch that no longer applies is
rewritten here, never the RTL.

=================================  ==============================  ==============================================
Patch                              Change                          Files
=================================  ==============================  ==============================================
``bank_fill_no_merge.patch``       partition: no merge once the    ``rtl/bank/l2c_bank_miss_table.sv``
                                   fill has started
``port_atomic_alone.patch``        top: CTRL.ATOMIC_ALONE keeps    ``rtl/port/l2c_port_ahb.sv``,
                                   atomics out of groups           ``rtl/port/l2c_coalescer.sv``,
                                                                   ``rtl/port/l2c_port.sv``
``port_atomic_alone_bench.patch``  the bench reads the new bit     ``tb/l2c_tb.sv``
                                   back
=================================  ==============================  ==============================================

Each change must stay within 30 gates built from spare cells (NAND2, NOR2,
INV, AOI22, OAI22, XOR2 and BUF; the kit has no MUX2), with any new flop taken
from a spare that is already on its clock leaf and scan chain. Cells are
neither moved nor resized.

Partition change
----------------

In the base, a request to a line that has an active miss-status entry merges
into that entry for as long as the entry lives. With the change, an entry
takes no merge once the first beat of its fill has passed T3. A later request
to the line then waits in the bank's wait buffer, and every request behind it
to the same line waits there too, until the entry retires. The request then
replays as a hit, or as a sector miss on the resident way when it wants a
sector that the entry did not fetch. A request that arrives before the first
fill beat still merges as before and can add sectors.

The base keeps the state for this, ``fill_started`` in each entry (set by the
entry's first fill beat, cleared at allocation), and the merge decision as one
gate group, ``merge_allowed``. Nothing in the base selects the matched entry's
``fill_started``, however, so the patch has to add that select: the OR over
the twelve entries of ``pre_match & fill_started``. The select reads
registers only. The merge side reads it only after the line match has chosen
that side, so the select leaves the line match out and meets the loop's tail
through a single gate.

Top change
----------

The AHB-Lite control register gains bit 1.

=====  ==============  =====  ======  ==============================================
Bit    Name            Reset  Access  Function
=====  ==============  =====  ======  ==============================================
0      COALESCE        1      rw      cross-port coalescing on
1      ATOMIC_ALONE    0      rw      an atomic forms a group of its own
31:2   reserved        0      ro      read as 0
=====  ==============  =====  ======  ==============================================

While ATOMIC_ALONE is set, an atomic never joins a group led by another head.
The group before it closes, and the heads behind it in port order wait, as
they do behind any head that cannot join. The atomic is then marked like
every head that a group led by a lower port leaves out, so it leads the next
group for its line ahead of the unmarked heads. A group led by an atomic already takes no other member
in the base. A write of the bit takes effect from the cycle after its data
phase, like a write of COALESCE.

The mask sits in the join rule, ahead of the group membership. Note that the
membership also decides the mark and the next leader, so the masked term
reaches the coalescer's ``leader`` registers as well as the pop of each head.

The bench writes all ones to CTRL and expects to read 1 back, which the
change makes 3. ``port_atomic_alone_bench.patch`` changes that expectation in
the bench's copy, and only there.

Gate estimates
--------------

The models in ``spares/`` give each change's logic with the base nets that it
taps as inputs: the inverted outputs of the scan flops, and the select and
read-data terms that the base already has. ``eco-spares`` maps them onto the
spare types alone, in SLVT.

=========  =======================================================  ===================================  ======
Change     Logic                                                    Spare cells                          Count
=========  =======================================================  ===================================  ======
partition  ``pre_match & fill_started`` over the twelve entries,    OAI22 x5, NOR2 x7, NAND2 x2, INV     15
           ORed into the wait of the merge side
top        CTRL bit 1 (next state and reset), read data bit 1 on    NAND2 x8, INV x9, OAI22, and one     18
           the address and held sides, join mask on ports 1 to 3    spare scan flop
=========  =======================================================  ===================================  ======

Both are within the limit of 30 (``make eco-spares BUILD=build/h5``, run
beside RTL f95d15d). Four of the top's inverters only give the
other polarity of a tapped net, and fall away where the base netlist has it.

Synthesis of each changed module alone, on RTL f95d15d with the
``eco-synth-table-*``, ``eco-synth-ahb-*`` and ``eco-synth-coalescer-*``
targets and ``BUILD=build/h5``, gives these deltas. Synthesis rebuilds the
logic around a change, so they give its size only roughly.

=========================  ==========  ==========  =====  ==========
Module                     Base cells  Patched     Delta  Area delta
=========================  ==========  ==========  =====  ==========
miss-status table          9,168       9,195       +27    +0.7 um2
AHB-Lite slave             631         655         +24    +1.0 um2
coalescer                  2,820       2,843       +23    +0.9 um2
=========================  ==========  ==========  =====  ==========

On the same RTL, ``make eco-equivalence BUILD=build/h5`` proves both patched
netlists equal to their patched RTL. The run record ``runs/eco_trial.rst``
has the figures of the earlier RTL 9d12d99.

Timing against the base
-----------------------

Each level was synthesized from the base and the patched copy of RTL 9d12d99
and placed through ``3_place`` with its own flow and repair settings, as the
commands below show. The figures are at the slow corner with ideal clocks.
These placements have not been repeated on RTL f95d15d, whose feedthroughs
leave the changed modules as they were. Both banks keep more than the 150 ps
that the T3 loop (the paths into the miss-status table's registers) reserves
for the change. The new term's own paths start at ``fill_started``. The line
match (``pre_match``) also reaches the T4 command registers, with 52 to 60 ps,
which the reserve does not cover.

=========================================  ==========  ==========
Bank, after placement repair               Base        Patched
=========================================  ==========  ==========
T3 loop slack                              205.4 ps    192.8 ps
Worst setup slack                          44.7 ps     49.1 ps
Worst path out of ``fill_started``         500.9 ps    289.2 ps
Worst path out of ``pre_match``            52.2 ps     59.5 ps
=========================================  ==========  ==========

The top change touches the read data, the group rule out of the heads'
opcodes, the leader registers through the mark, and the paths out of both
CTRL bits. Every one of them meets in both tops.

=========================================  ==========  ==========
Top, after placement repair                Base        Patched
=========================================  ==========  ==========
Worst setup slack                          111.6 ps    89.8 ps
Paths into ``hrdata``                      111.6 ps    89.8 ps
Paths out of the heads' opcodes            177.5 ps    140.8 ps
Paths into ``leader``                      188.6 ps    168.2 ps
Paths out of CTRL.COALESCE                 237.1 ps    219.7 ps
Paths out of CTRL.ATOMIC_ALONE             none        197.8 ps
=========================================  ==========  ==========

The figures come from::

    make eco-synth eco-place eco-place-top eco-timing BUILD=build/h4 THREADS=4 \
      ECO_BANK_VIEW=build/top/bank_abstract/l2c_bank_slow.lib

The top was placed with ``ECO_TOP_FLOW_DIR`` set to a copy of ``flow/`` from
commit 3ffddc0, because the macro placement of the next commit stops on a
partition that it has already locked (ODB-0359). The run record
``runs/eco_trial.rst`` gives the details.

Note that these netlists are rebuilt and repaired from the RTL. The
metal-only change keeps the base's cells where they are and at their size,
so it is timed again on the routed base database when it is made.

Running it
----------

You apply, check and time the changes with these make targets.

======================  ==========================================================================
Target                  Does
======================  ==========================================================================
``eco-rtl``             copies ``rtl/`` and ``tb/`` to ``BUILD/eco/COPY/`` and applies the patches
``eco-test``            runs each directed check on its patched copy
``eco-test-unpatched``  runs each directed check on the base copy, where it must fail
``eco-bench``           runs the project's testbench on every copy
``eco-regress``         runs the bench's random runs over more seeds on the copy with both patches
``eco-monitor``         runs the bench and its seeds again with a monitor in the patched table
``eco-spares``          maps each change's logic onto the spare types and checks the gate limit
``eco-synth``           synthesizes the bank, the top and each changed module, base and patched
``eco-equivalence``     proves each patched level's netlist equal to its patched RTL
``eco-place``           places the base and the patched bank with the bank's flow
``eco-place-top``       places the base and the patched top with the top's settings
``eco-paths-top-COPY``  times the top change's paths again on a placed top
``eco-timing``          prints the figures and checks the T3 reserve
``eco``                 all of these in turn
======================  ==========================================================================

The copies are ``base`` (no patch), ``bank_fill_no_merge``,
``port_atomic_alone`` (with the bench patch) and ``respin`` (all three).
``eco-rtl-COPY`` removes the copy's ``rtl/`` and ``tb/``, copies the committed
ones, and runs ``patch -p1 -d BUILD/eco/COPY`` with each of its patches in
turn, so that a patch that no longer applies stops make. It then writes
``BUILD/eco/COPY/l2c_port.json`` and ``l2c_bank.json``, the design
descriptions of both levels with their RTL and bench files pointed into the
copy (``design_copy.py``). The respin's sign-off configurations read them.
The bench runs on the
copy as::

    make bench BENCH_DESIGN=BUILD/eco/COPY/l2c_port.json BENCH_DIR=BUILD/eco/COPY/bench

Synthesis uses the project's script and the bank's settings from
``flow/flow.mk``. The top reads the bank as a macro, through the timing views
and LEF that the bank's placement writes for the top
(``BUILD/top/bank_abstract/``), or else those of its abstract step.
``eco-synth`` first copies every corner of them to ``BUILD/eco/views/``, so
that a new bank run cannot change a comparison half way. Set
``ECO_BANK_VIEW`` to the slow view of another set. The top's placement runs
the flow of ``ECO_TOP_FLOW_DIR`` (``flow/``) with the top's own repair
settings.
``eco-spares`` fails above ``ECO_GATE_LIMIT`` (30) gates, and
``test-eco-spares`` shows it failing on a limit of 10. ``eco-timing`` fails
when the placed base keeps less than
``ECO_T3_RESERVE_PS`` (150 ps) of T3 slack or the patched loop misses the
clock, and ``test-eco-timing`` shows it failing on a reserve of 1000 ps.

Bench monitor
-------------

The partition's select leaves out the entry's active bit, which is safe only
because a stale T2 match with a started fill never meets a line match in T3.
``tests/bank_fill_no_merge_monitor.patch`` adds a monitor to the patched
miss-status table that reports that case as an error and prints a line for
every merge that the change refuses. ``eco-monitor`` runs the bench and its
seeded runs with it, and fails on any such error or when no merge is
refused. ``test-eco-monitor`` shows the monitor failing on a select that
reads the active bit the wrong way.

Directed checks
---------------

The checks in ``tests/`` each fail on the base with their own message.

===================================  ==========================================  ================================================
Check                                What it does                                Message on the base
===================================  ==========================================  ================================================
``bank_fill_no_merge_test.sv``       On one bank, a read merges into an entry    ``the entry took a merge after its fill started``
                                     before its fill (the entry sends the added
                                     sector). After beat 0 of another entry is
                                     filled, a read of a new sector must send
                                     no miss and get no acknowledgement for 80
                                     cycles, while beat 1 is held back, and
                                     must then replay as a sector miss of its
                                     own.
``port_atomic_alone_test.sv``        On the top with four banks, a read and an   ``an atomic joined a group while CTRL.ATOMIC_ALONE
                                     atomic to one line, offered in one cycle,   was set``
                                     make one group with the bit clear and two
                                     with it set (GROUP_COUNT). With a read on
                                     port 2 as well they make two groups with
                                     the bit clear and three with it set. CTRL
                                     reads 1 after reset, 3 after a write of 3,
                                     and 1 again after another reset. Each
                                     reset is the minimum five cycles, and the
                                     bus is idle for four more.
===================================  ==========================================  ================================================

Metal-only respin
-----------------

The respin stage makes each change on a copy of its level's routed database,
in the flow variant ``respin`` beside the base's results. First
``respin_taps.py`` finds the change's taps in the routed netlist by their
function, because the names of the nets and of the cells that repair added
differ from one layout to the next. It draws random register states,
evaluates the routed netlist with the cells' Liberty functions, and takes
each flop output and each net that the change's description
(``*_taps.py``) defines, where a net must carry the function in every draw.
The draws include a regime of the description's own, so that rare states
of the change's logic are met too. Note that draws are no proof: sign-off's
``equiv`` and ``rtl`` checks are.

A pin that reads the net to be gated (the moved net) stays where it is, or
moves onto the first output of the change that keeps every register of the
routed netlist equal to the netlist synthesized from the patched RTL. The
description also names a late output, one that reads a late signal such as
the line match. It gates any net of the base and is right at every pin of
the moved net. A pin that needs it keeps its net where a single net among
the loads of the pin's cell can take the late output instead, because the
required times there are later. That costs one inverter more. Where the
function allows, the late output then gates another input of the same
cell, the one with the fewest cells from a register, since that input
arrives first.

Among the nets that carry a function, the finder taps one whose loads all
move, since the change replaces them, and otherwise the one nearest the
cells that the tap is for. A buffer's output is taken only where no other
net carries the function.

Placement repair can rebuild a copy of a function in the other polarity
(on bank-39 the line wait reached a NOR2 through an AOI21). The finder
therefore also collects the nets that carry a function's complement, and
gives their loads the late output inverted where a single net past the
load's cell can take it, or stops and names the pin.

The layout script ``flow/scripts/respin_eco.tcl`` then reads the taps and
the change file of this folder, which names each new gate with its spare
kind and the pins that drive its inputs. A driver is a pin of the base
netlist (``INSTANCE/PIN``), a port or another gate of the change. The
script takes the nearest free spare of each kind, where a gate is free while
its output is on no net, and a spare flop while a tie cell drives its D. It
moves the inputs from their tie cells onto their drivers, destroys the wires
of every net that gained or lost a pin, and routes them again from M2 to the
top routing layer, so that M1 keeps its shapes. It stops if any cell has
moved, changed or been added, and on any router violation. The stock flow's
final report and GDS merge then write the ``6_final`` files.

=============================  ===============================================================
Target                         Does
=============================  ===============================================================
``respin-bank``                finds the taps and makes the partition change on the bank
                               after its timing ECO, then runs the stage report on the result
``xor-bank``                   compares every layer below M2 of the respin GDS with the base's
``test-xor-bank``              moves one cell in a copy of the respin GDS, where the XOR must fail
``test-respin-taps-bank``      gives the tap search the base's own netlist as the patched one,
                               where it must fail
``respin-test-bank``           runs the directed check on the respin and the base netlist
``equivalence-respin-bank``    runs the project's equivalence check of the respin netlist
                               against the patched RTL
``respin-mincut-top``          finds the least cut of the top change on the routed top and
                               counts its gates, without changing the layout
``respin-top``                 finds the top change by function on the top after its timing
                               ECO and makes it from the placed spares
``xor-top``, ``test-xor-top``  the XOR of the top's layers below M2, and its moved-cell case
``respin-test-top``            runs the directed check on the respin and the base top netlist
``views-respin-top``           writes the respin top's abstract, timing views and SPEF
``eco-test-wait``              the wait of a head behind same-line streams, which must stay
                               within its bound on the respin copy and on the base
=============================  ===============================================================

The XOR (``scripts/xor_layers.py``) merges each layer over the whole
hierarchy and compares every layer and datatype of both files but V1 and M2
and above, fill and devices included. A new via on a cell pin adds an M1
pad inside the pin, which leaves the merged layer as it was.

Partition change in the netlist
...............................

``bank_fill_no_merge.tcl`` builds the select from the inverted flop outputs,
and ``bank_fill_no_merge_taps.py`` taps each ``pre_match`` flop behind the
buffer that repair gave it, where it has one. The line match runs from these
flops, and a direct tap on a flop's output slowed it by 40 ps and cost 16 ps
of setup at the T4 age registers in a first trial. The base has no
merge-side net of its own to gate, because synthesis folded
``waiting_line`` into the wait of both sides. Its inverse feeds the merge
side at a few pins, which take ``merge_go``, the wait with the new term.
One pin also carries a resident-side term, so the new term may reach it
only where the line matches. That late output (``merge_go_matched``) is an
OAI22 with the line match on its ``A1`` pin, which kept 2.5 ps more of the
loop than ``B2`` on bank-28.

On bank-34 after its ECO, that pin is the ``A`` input of an AND5
(``remap11198``) whose required time is 614 ps, while the line match
arrives at 601 ps. The finder therefore leaves the AND5 on the old wait and
gates the one load of the AND5 that needs it, an AO32 (``remap8891``), on
its earliest input (``A3``, two cells from a register). The change takes
16 spare gates, all SLVT: thirteen in the group beside the ``pre_match``
flops and three in the next group up, beside the merge side.
``respin-bank`` gave these figures (stage report of ``6_1_fill`` at the slow
corner, XOR of ``xor-bank``).

==============================  ==========  ====================================
Figure                          Base        Respin
==============================  ==========  ====================================
Spare gates used                none        OAI22 x7, NOR2 x4, INV x3, NAND2 x2
Spare flops used                none        none
T3 loop slack                   152.0 ps    100.8 ps
Worst setup slack               6.2 ps      6.0 ps
Worst hold slack                7.9 ps      8.0 ps
Nets the script rerouted        none        54
Router violations               0           0
Layers below M2 that differ     none        none of 20
==============================  ==========  ====================================

The worst loop path now runs from ``pre_match[2]``, which has no buffer of
its own, through the line match and the OAI22 into ``remap8891``. The XOR
of a copy with one flop moved by 0.216 um finds 13 layers that differ. The
run record "Respin of the bank partition" gives the runs on bank-28, bank-30
and bank-34.

``respin-test-bank`` runs the directed check on the routed netlists: it
passes on the respin's and fails on the base's with its own message.
``equivalence-respin-bank`` ends without a verdict (exit 2, 599 registers
without a partner, the clock-gate copies and spare flops), as the same
check does on the base's routed netlist. Sign-off's ``equiv`` and ``rtl``
prove the respin netlist against the patched synthesis and the patched RTL.

The partition's sign-off configuration, ``signoff/l2c_bank_respin.toml``,
takes the build folder, the respin's results and the base's results as
variables, so you run it on your own build as::

    signoff run signoff/l2c_bank_respin.toml -D build=BUILD \
      -D results=BUILD/bank/results/asap7/l2c_bank/respin \
      -D base_results=BUILD/bank/results/asap7/l2c_bank/eco -j 4 --out OUT

Top change in the netlist
.........................

The top change masks the atomic join term of each pair of leader and later
head, and adds the register and its read-back. ``port_atomic_alone_mincut.py``
finds it by function in the routed top, as the taps finder does for the
partition. It evaluates the routed netlist and the netlist synthesized from
the patched RTL over random draws, carries the patched values through the
nets that the bit changes, and takes as sources the nets whose patched value
no longer follows from their inputs. The least cut between those sources and
the changed compare points, by maximum flow, gives the nets to mask, where a
net's cost is the gates of its cheapest mask in the spare types: on the net,
on one input pin of its driver, or gated by a net of the base. The script
then builds the register from the store select and the reset, and the
read-back through the read path's own decode of the held and the address
word, checks every compare point of the whole change against the patched
netlist, and writes the change for the layout script.

On the top of release 1.0 the atomic term was spread over ten nets of the
join logic, and the change took 32 gates before any hold buffer. Base 1.1
keeps the six terms as nets (``(* keep *)`` in the coalescer), and there the
change takes 16 gates and one spare flop: four masks and the inverter of the
new bit, four gates for the register, and seven for the read-back, which
masks one input group of the read data's last product gate so that the
address decode keeps its own path. Runs and counts are in the record
Respin of the bank partition, section Top change.

The top's sign-off configuration, ``signoff/l2c_port_respin.toml``, reads the
respin partition's views and GDS, and its frozen check lists the registers
whose logic reads the masked terms.
