Karaganda-L2C specification
===========================

Karaganda-L2C is the memory-side coalescing port of one GPU L2 slice, built
in ASAP7 for a 1.0 GHz fabric clock at the SS corner (0.63 V, 100 C). It
takes up to four 16-byte requests per cycle from the network, merges
same-cycle requests to one 128-byte line, and looks each line up in one of
four banks. A miss is tracked in the bank's miss-status table, partial writes
are folded into a line buffer, and each bank drives its data array and the
next level. Every request is acknowledged on the port that accepted it.

The block is a tall strip between the two halves of the slice's data array.
It is built as one top level that holds four copies of one hardened bank
partition. What you see at the ports and registers is specified in the
Karaganda-L2C interface, which is the contract for verification. This
document says how the design meets it, and derives the sizes and margins of
the implementation.

Miss handling follows the XiangShan tutorial (MICRO 2023), section "L2 Cache
Upgrade", feature 2 ("Eliminate transactions serialization in the same
set"). Only requests to the same line wait for each other, and a new miss
takes a way that no active miss holds. The way is taken and its old line
evicted at allocation, so a request to the old line misses from then on.

Levels and names
----------------

=========  ==========  =====================  ===========  ==================
level      module      instances              sign-off     size
=========  ==========  =====================  ===========  ==================
top        l2c_port    1                      l2c_port     24,497 cells of
                                                           its own, 12 macros
partition  l2c_bank    u_bank0 to u_bank3     l2c_bank     26,176 cells,
                                                           8 macros
=========  ==========  =====================  ===========  ==================

The cell counts are synthesis counts, set against the plan's estimates in
`Sizes`_.

The sizes of the design are parameters of the RTL package ``l2c_pkg``. They
are set there and not overridden at an instance, because the four banks are
copies of one layout.

=================  ============  =============================================
parameter          value         meaning
=================  ============  =============================================
MISS_ENTRIES       12            miss-status entries in a bank (see
                                 `Miss-status table size`_)
WAITERS            4             waiting reads held by one entry
WAIT_SLOTS         8             wait-buffer slots in a bank
INPUT_QUEUE_DEPTH  8             bank input queue entries, one crossbar credit
                                 each
ARRAY_CREDITS      12            data-array command credits per bank
ACK_CREDITS        8             acknowledgement credits per bank and port
NET_CREDITS        64            credits per network port, one per FIFO entry
=================  ============  =============================================

Clocks, reset and modes
-----------------------

The block has one clock and one reset. The AHB-Lite registers run on the
fabric clock. Nothing in the block is asynchronous and no synchronizer is
needed.

==============  ==================  =========================================
item            name                value
==============  ==================  =========================================
clock port      ``clk``             fabric clock, also AHB-Lite HCLK
functional      ``func``            ``clk`` at 1.0 ns, ``scan_en`` held at 0
scan shift      ``shift``           ``clk`` at 10 ns, ``scan_en`` free
reset           ``rst_n``           active low, synchronous to ``clk``, the
                                    only reset
scan enable     ``scan_en``         same name at both levels
scan chains     ``scan_in[7:0]``,   eight chains at each level
                ``scan_out[7:0]``
==============  ==================  =========================================

The SDC clock is named ``clk`` in both modes. Scan capture runs in the
functional mode. The shift mode leaves ``scan_en`` free rather than holding
it at 1, because an ASAP7 clock gate whose test enable is held at 1 passes no
edge in the timer (see `Scan and spare cells`_).

Reset
~~~~~

``rst_n`` is registered beside its pin and reaches every flop through four
register stages. Each stage stands in the region that it feeds, and no stage is
more than one partition's length from the one before it, so no reset path has
to cross the die in a cycle. The far regions lie about 400 to 900 um from the
pin, which a path from the port could not reach within its 500 ps input
budget.

=====  ==================================  =====================================
stage  instances                           region
=====  ==================================  =====================================
1      ``u_reset`` (pin)                   south region, beside the pin;
                                           also resets the AHB-Lite registers
2      ``u_reset`` (spine)                 south region, at the foot of the
                                           spine
3      ``g_bank_link[b].u_reset``          south region for bank0 and bank2,
                                           middle channel for bank1 and bank3
4      ``u_reset`` (south)                 south region
4      ``g_bank_link[b].u_bank_reset``     the link's region, drives the reset
                                           pin of partition b
4      ``u_array<b>.u_reset``              outer strip of bank b, fed from
                                           link b
4      ``u_next<b>.u_reset``               north region, fed from link 1
                                           (``u_next0``, ``u_next1``) or
                                           link 3 (``u_next2``, ``u_next3``)
=====  ==================================  =====================================

Every flop of the top and of the banks, outputs included, but for the
AHB-Lite registers, is reset by the last stage of its region, so all of them
enter and leave reset on the same edge, four cycles after ``rst_n`` falls or
rises. The AHB-Lite registers stand beside the pin and are reset from stage
1, so they leave reset on H1 and take the first address phase of a master
that is reset with ``rst_n``; until the walk has ended they hold each data
phase with HREADYOUT low, so no transfer completes while the logic behind
them is in reset. A reset must therefore be held for
at least five cycles, because the neighbours are reset on the edge that first
samples ``rst_n`` low while the block's outputs may stay active for four more.
The block has a single clock domain, so a reset always resets the whole block.
The slice applies ``rst_n`` on the same edge to the network senders, the data
arrays, the next level and the AHB-Lite master, so no transfer, credit or fill
from before a reset is seen after it. The exact edges are given in the
Karaganda-L2C interface, section Reset and the set walk.

The SRAMs come up with any contents. After the last reset stage each bank
walks its 64 sets, one a cycle, writing every tag invalid, clearing the sector
state and loading the ages in a legal order. Until every bank has raised
``init_done`` no port accepts a transfer. Network ``ready`` and the next-level
``fill_ready`` stay low, and no network credit is granted. The data-array
credits are held from reset on, but no command is issued before the walk
ends. AHB-Lite keeps HREADYOUT high while its registers are in reset, from
L2 to H1, and inserts wait states into a data phase until the walk has ended.
A data phase that is held when ``rst_n`` falls keeps HREADYOUT low until the
reset reaches the AHB-Lite registers on L1, while the master is already in
reset. The
interface document gives the outcome at the ports (the Karaganda-L2C
interface, section Reset and the set walk).

Request path
------------

Each network port has a 64-entry ingress FIFO in three 64x64 register files
(header with byte enables, data low, data high) and a two-entry flop output
stage. An empty FIFO passes a request straight to the output stage. The
coalescer compares the line addresses of the four heads and forms groups
under the rules of the Karaganda-L2C interface, section Groups in the
coalescer. The crossbar gives each bank at most one group a cycle, round
robin among the leading ports, and only against a credit from the bank's input
queue. A group goes to the bank that address bits [8:7] XOR [10:9] select
(the Karaganda-L2C interface, section Addresses and opcodes).
Acknowledgements return through one queue per port, which drains one
acknowledgement a cycle.

Pipeline
~~~~~~~~

The table lists the register edges that a read hit passes. E0 is the edge at
which the port accepts the request.

=====  ===============================================  =======================
edge   stage                                            place
=====  ===============================================  =======================
E0     port register captures the request               top, south edge
E1     FIFO output stage (bypass when empty)            top, south region
E2     coalescer compare and grouping                   top, south region
E3     crossbar arbitration, lane register              top, south region
E4     bank input queue                                 partition
E5     T1: tag, sector-state and replacement read       partition
E6     T2: 16-way tag compare, state forwarding         partition
E7     T3: miss-status compare and merge, hit or miss   partition
E8     T4: commands to data array, line buffer, state,  partition
       next level and acks
E9     data-array port register                         top, outer strip beside
                                                        the bank's array pins
=====  ===============================================  =======================

The lane register of a near bank drives that bank's crossbar pins straight
from the south region. The lane register of a far bank drives the near bank's
north-going feedthrough, whose outputs meet the far bank's crossbar pins
across the middle channel, so a far bank is reached in the same cycle, about
450 um from the register (see `Feedthroughs`_). No register stands between
the south region and a bank, in either direction, and every bank sees the
same latency and the same credit round trips.

Every valid/ready path that a top register stage cuts (next-level miss and
fill) uses a two-entry register slice, so that ``ready`` stays a register
output on both sides and no transfer is lost when the far side stops. The
network request path needs no slice, because the FIFO always has room for a
sender that keeps to its credits.

Lookup latency
~~~~~~~~~~~~~~

The requirements limit the time from the slice port to the tag hit or miss to
ten cycles without contention. Hit or miss is decided at E7, seven cycles
after acceptance, which leaves three cycles. A read hit drives its data-array
command at the port at E9, nine cycles after acceptance, which is the latency
that the interface states. The testbench asserts this latency for every port
and bank of an idle slice.

A spare cycle can hold another register stage, but never without other
changes. Any stage on a read hit's path moves its latency to ten cycles, so
the interface and the testbench's assertion change with it. A stage on the
far banks' lanes alone also makes a far bank's hit reach its array port at
E10 and a near bank's at E9, which breaks the interface's rule that every
bank sees the same latency. It lengthens the far banks' input-queue loop to
five cycles, and a matching stage on their acknowledgements brings the ack
loop back to eight cycles, which uses every credit (see `Acknowledgement
credits`_).

Input queue and crossbar credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank returns an input-queue credit when a group leaves the queue for T1.
A far bank's ``xbar_credit`` reaches the crossbar through the near bank's
south-going feedthrough, without a register. A credit spent in cycle c comes
back as follows, each event taking effect at the clock edge that ends its
cycle:

=====  ===================================================================
cycle  event
=====  ===================================================================
c      crossbar grants the group and spends the credit, lane register
c+1    input queue write
c+2    group leaves the queue for T1 (earliest), bank registers
       ``xbar_credit``
c+3    crossbar credit counter is incremented
c+4    the credit can be spent again
=====  ===================================================================

With a round trip of four cycles, a bank that is not stalled needs four
credits to take a group in each cycle. The queue holds eight, which leaves
four for the cycles that allocations hold T1 (see `Miss handling`_) and for
a register stage added later in each direction. Removing the middle
channel's lane and return registers shortened this loop by two cycles, so the
queue covers it with more margin than before.

Acknowledgement credits
~~~~~~~~~~~~~~~~~~~~~~~

A bank holds eight acknowledgement credits for each port. It takes one for
each port that a slot may acknowledge when the slot enters T1, and gives back
at T4 those that the slot did not use. A group enters T1 only with a credit
for the port of every member. A service slot takes credits only for the ports
that have one free, and serves only their waiters (see `Waiter service`_), so
a waiting read is never acknowledged without a credit. The top returns a
credit on ``ack_credit[p]`` in the cycle in which the acknowledgement leaves
the port's queue for the network port register. The credit is decoded from the
queue's registers, and a far bank's reaches it through the near bank's
north-going feedthrough, so no register stands on the way back. A far bank's
acknowledgements reach the queue through the near bank's south-going
feedthrough in the same way. The round trip is as follows:

=====  ===================================================================
cycle  event
=====  ===================================================================
c      slot enters T1 and takes the credit
c+1    T2
c+2    T3
c+3    T4 registers the acknowledgement
c+4    port queue write
c+5    queue hands the acknowledgement to the network port register and
       returns ``ack_credit[p]``, bank credit counter is incremented
c+6    the credit can be spent again
=====  ===================================================================

The round trip is six cycles, so eight credits let one port take an
acknowledgement from one bank in every cycle, with two to spare for the
cycles that the queue gives to other banks. Each queue holds eight entries
for each bank, one for each credit, so it never overflows. With the middle
channel's return registers the loop was eight cycles and used every credit.

Data-array credits
~~~~~~~~~~~~~~~~~~

A bank holds twelve command credits for its data array, and the array's
command buffer holds twelve commands. A slot takes a credit when it enters
T1 and gives it back at T4 if it issues no command. The loop is 7 + N
cycles: the three stages from T1 to the command register, the top's port
register, the edge on which the array takes the command, the top's credit
input register and the bank's counter, and N, the edges from the array
taking a command to the top sampling its credit. Twelve credits therefore
keep one command a cycle flowing for N up to five. The credit selects
between two sums of the counter's other terms, so that it can arrive late
in the cycle from the port.

Miss handling
-------------

A bank processes one group a cycle through T1 to T4. The outcome of every
case is specified in the Karaganda-L2C interface, section Requests meeting in
a bank. This section gives the structures and the rules that produce it.

Miss-status entry
~~~~~~~~~~~~~~~~~

============  ====  ===========================================================
field         bits  content
============  ====  ===========================================================
active        1     the entry is in use
line          33    line address, bits [39:7]
way           4     way that the entry holds in its set
requested     4     sectors asked of the next level or kept by a sector miss
filled        8     beats written to the data array or kept by a sector miss
merged        8     beats with bytes folded into the line buffer
victim_tag    25    tag of the old line while its write-back is pending
victim_busy   1     evict sent and ``evict_done`` not yet seen
fill_started  1     the entry's first fill beat has passed T3
waiters       4x12  valid, source (8) and beat (3) of the waiting read of
                    each port
============  ====  ===========================================================

The victim is kept as a tag alone, because it shares the entry's set and the
tag and set name a line within a bank. ``fill_started`` is set by the entry's
first fill slot and cleared at allocation. Beats kept by a sector miss are
set in ``filled`` but do not start the fill. The respin uses the bit (see
`Respin hooks`_).

Rules
~~~~~

1. A request to a line with an active entry merges into it. A write to an
   unfilled beat folds its bytes into the entry's line buffer row and sets
   the beat's ``merged`` bit. A read of an unfilled beat joins the waiters. A
   request to a sector that the entry has not requested adds the sector, and
   the bank sends one more next-level miss. A request to a filled beat is
   performed on the data array, behind the fill write, unless rule 2 holds
   it. The respin ends this rule once the entry's fill has started (see
   `Respin hooks`_).
2. A write to a beat that has older waiting reads of that beat does not fold
   and is not performed, whether the beat is filled or not. It waits, with
   every later request to its line, until the access commands of those reads
   have been issued, because they must return the data from before it. A
   filled beat needs this too, because its waiters are served after the fill
   command, and a write performed right behind the fill would reach the
   array first.
3. A request that its entry cannot take (its port's waiter in use), a miss
   with no free entry, a request to a line whose write-back is still pending,
   and an atomic to a line with an active entry go to the wait buffer. An atomic
   that misses allocates an entry, or adds its sector to the line's entry, as
   a read would but without a waiter, and then waits there too, because an
   atomic is performed only as a hit. Its slot keeps its data and byte
   enables, and it is performed once its line has no active entry. Every
   later request to a line that has a request in the wait buffer also waits
   there. Requests to other lines go on.
4. A new line miss takes a free entry and a way that no active entry holds in
   its set, chosen by the replacement ages among the remaining ways. A tag
   hit on a way that no entry holds, with the wanted sector invalid, is a
   sector miss. It takes an entry on that same way, keeps the tag and the
   other sectors, sends no evict and asks only for the missing sectors. The
   entry starts with the kept sectors requested and their beats filled, so a
   request to a kept sector is performed on the data array under rule 1. It
   is never fetched again, because the next level may still hold data older
   than a dirty kept sector.
5. A tag hit on a way that an active entry holds for another line is a miss,
   because that line is being replaced.
6. At a line allocation the bank writes the new tag, clears the way's sector
   state and sends an evict for the old line's dirty sectors ahead of any fill
   of the way. The entry keeps the victim's tag until ``evict_done``, so that
   a new miss to the victim cannot overtake its write-back. Each allocation
   holds T1 for one cycle, because the single-port tag macros cannot read and
   write in one cycle.
7. A fill beat takes the T1 slot ahead of every other slot and reaches T3
   as a separate slot, which orders it against merges into its beat. It
   reads no state row. At T4 it is merged with the line buffer row under its
   byte enables, reading around a line-buffer write still in flight, and
   written to the data array. The beat's waiters are served after that write
   by service slots (see `Waiter service`_).
8. An entry retires when every requested beat is written, every waiter is
   served and no write-back is pending.

A free entry always finds a free way. A new miss needs a free entry, which
leaves at most MISS_ENTRIES - 1 active entries in the bank, each holding one
way. With at most 16 entries against 16 ways, at most 15 ways of any set are
held and at least one is free. This holds
over the whole accepted range of MISS_ENTRIES.

Waiter service
~~~~~~~~~~~~~~

Every read that waits in an entry, the read that allocated the entry
included, is served by a service slot. A service slot carries no request and
reads no memory. It passes T1 to T4 like any other slot and ends in one
access command.

A waiter is ready once the fill of its beat has passed T3. The bank registers
the ports that have a ready waiter in any entry, so a service slot enters T1
four cycles after the fill slot at the earliest, and its command leaves at
least four cycles after the fill command.

T1 takes one slot a cycle, in this order:

=====  ===================  ===============================================
order  slot                 needs
=====  ===================  ===============================================
1      fill beat            a data-array credit
2      waiter service       a data-array credit, a ready waiter of a port
                            with a free ack credit, and no other service
                            slot in T2 or T3
3      wait-buffer group    a data-array credit, an ack credit for the port
                            of every member, a free tag port
4      input-queue group    as a wait-buffer group, and four free wait-buffer
                            slots
=====  ===================  ===============================================

A service slot needs no tag port, so it can enter T1 in a cycle that an
allocation holds. With another service slot in T2 or T3 it waits, which
keeps service slots at least three cycles apart.

A service slot takes one ack credit for each port that has a ready waiter
and a free credit, and only those ports can be served. At T2 it picks the
lowest-numbered entry with a ready waiter of one of those ports, and at T3 it
serves every ready waiter of that entry on those ports. At T4 it issues one
access command, with a destination for each served waiter, and acknowledges
each of them in the same cycle. It gives back the credits of the ports that
it did not serve, and its data-array credit if it served none.

A ready waiter whose port has no free credit stays in its entry and does not
hold T1, so groups that need no credit of that port go on. When a credit of
the port returns, the next service slot takes it ahead of every group, unless
another service slot is in T2 or T3. Until the waiter is served its entry
does not retire, and a write to its beat waits under rule 2.

Compare and merge in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T3 closes in one cycle. It compares the line against every entry's line and
every pending victim, the set and way against every entry, and the line
against the wait buffer. It then selects the hit, allocates and updates the
table. The next request to the same line, one cycle behind, sees the result
without a stall. Splitting this loop over two cycles would break the merge
order. Its timing is protected by a budget instead (see `Timing budgets`_).

The tag macros have no write mask, so a tag write rewrites all eight ways of
its row. Every state row written at T4 is forwarded to the requests of the
same set in T1, T2 and T3. The tag and age rows are written whole and are
built from the newest copy of the row. The sector-state rows are written
under a bit mask, as the next section describes.

Byte enables in the line buffer count only where the entry's ``merged`` bit
for the beat is set, and that bit is cleared at allocation. A reused entry
therefore ignores the enables of an earlier line. The first merge into a beat
writes its whole byte-enable row.

Sector state
~~~~~~~~~~~~

Sector state is written only by requests, at their T4, and only the bits of
the request's way under the register files' bit mask. No sector-state row is
rebuilt from a copy, so a write to one way never changes another.

- A line allocation writes the way's valid bits to the sectors that it asks
  for and clears the rest. It writes the dirty bit of the sector that it
  writes, if any, and clears the rest.
- A sector miss, or a request that adds a sector to an active entry, sets
  the valid bits of the sectors that it asks for.
- A write that is folded or performed on the array sets its sector's dirty
  bit.
- A fill writes no sector state, so it needs no copy of a state row.

A valid bit is set before its sector is filled, but nothing reads it as
resident data meanwhile. Every request to the line meets the active entry,
and the entry holds the way, so no victim search sees it, until every
requested beat is written.

Wait buffer
~~~~~~~~~~~

A slot holds the members of one group that wait, because they share one line.
Up to three groups are in T1 to T3 at any time, and each of them can need a
slot when it reaches T3. A group takes its slot at the end of T3. The input
queue releases a group to T1 only while at least four slots are free, which
covers the group itself and the two ahead of it in T2 and T3 with one slot to
spare, so at most seven of the eight slots are ever occupied. A group that
leaves the wait buffer takes T1 ahead of the input queue and keeps its slot
until it passes T3, so that it is counted once. Eight slots leave four that
can fill before traffic to other lines is stopped.

Miss-status table size
~~~~~~~~~~~~~~~~~~~~~~

MISS_ENTRIES is planned at 16 and accepted from 12 to 16. An entry holds
about 140 flops, and its compares and update logic add about 100 gates, about
70 um2 in all (estimate). The table is therefore about a quarter of the
partition's cell area. Each entry removed saves about 2.5 um of partition
height at 54% utilization (70 / (0.54 x 51.96)), or about 5.0 um of die
height.
The line-buffer macros keep their 128 rows whatever the entry count.

The value is set from the partition's synthesis count so that the partition
comes nearest its estimate of 22,000 cells. The count falls by about 745 cells
for each entry removed, and is above the estimate over the whole range, so the
lower bound is taken.

============  ======  ==========
MISS_ENTRIES  cells   area (um2)
============  ======  ==========
12            26,176  8,772
14            27,612  8,984
16            29,154  9,201
============  ======  ==========

These are synthesis counts of RTL commit d9c7fd0, with the eight macros in the
area. MISS_ENTRIES is 12, which leaves the partition about 19% above its
estimate. The excess is in registers and is not removed by padding or by
cutting function.

Memories
--------

Every macro sits behind an RTL wrapper that also holds its chip and write
enables off while ``scan_en`` is high. The kit ships no usable simulation
model for these macros, and the project has its own. Their Liberty is
typical only. Timing through them carries a 10% derate, and figures that rest
on it are estimates.

==================  ==================  =====  =========  ======================
memory              macro               count  level      organization
==================  ==================  =====  =========  ======================
ingress FIFO        fakeregfile_64x64   12     top        3 per port (header
                                                          and byte enables,
                                                          data low, data high)
tags                fakeram7_64x256     2      partition  64 sets, 16 ways of
                                                          32 bits (25-bit tag,
                                                          valid, 6 unused)
sector state        fakeregfile_64x64   2      partition  valid and dirty, 64
                                                          sets, 16 ways by 4
                                                          sectors
replacement         fakeregfile_64x64   1      partition  64 sets, a 4-bit age
                                                          per way
line data           fakeregfile_128x64  2      partition  entry and beat,
                                                          128 bits over the
                                                          pair
line byte enables   fakeregfile_128x64  1      partition  entry and beat,
                                                          16 bits used
==================  ==================  =====  =========  ======================

That is 12 + 4 x 8 = 44 macros. The sizes below are from the kit's LEF
views. Every signal pin lies on M4 along the macro's left edge, and the
macros obstruct M1 to M4 only, which leaves M5 and M6 free to cross them.

==================  ===============  =====  ==========  ========  ==========
macro               size (um)        ports  area (um2)  per bank  IR power
                                                                  (mW each)
==================  ===============  =====  ==========  ========  ==========
fakeram7_64x256     33.25 x 46.8     1RW    1,556.1     2         4
fakeregfile_64x64   8.36 x 28.0      1R1W   234.1       3         2
fakeregfile_128x64  8.36 x 33.6      1R1W   280.9       3         3
==================  ===============  =====  ==========  ========  ==========

Macro area in one partition is 2 x 1,556.1 + 3 x 234.1 + 3 x 280.9 = 4,657
um2. The top's twelve register files take 12 x 234.1 = 2,809 um2.

The Liberty views give a clock-to-output of 218 ps and a setup and hold of
50 ps on every input. The 50 ps hold is why about 1,400 macro inputs in a bank
need hold buffers.

Floorplan
---------

The die is 121.696 um wide and 908.55 um tall, an aspect of about 1:7.5
within the required 1:6 to 1:8. The partitions set both figures:

- A partition is 51.96 um wide. That is a 1 um gap to the outer edge, the
  33.25 um tag macro, a 2 um halo and 15.71 um of rows for the tag compare
  on the spine side. The width is 0.024 + 1,082 x 0.048 um, half an M5 pitch
  over a whole number of pitches, so that a mirrored copy keeps its edge pins
  on the top's M5 tracks (see `Feedthroughs`_).
- A partition is 394.2 um tall (1,460 rows of 0.27 um), so its outline is
  20,482.6 um2 against the die-area goal of 20,500 um2. The height was
  derived from the routed cells and macros of run bank-17 (6,222 um2 of
  cells beside 4,657 um2 of macros) at 54%, with the 750 port buffers of the
  feedthroughs added (87.5 um2) and the three repeater blocks counted whole
  (160.3 um2). That is 20,468.8 um2, or 393.9 um at 51.96 um wide, rounded
  up to whole rows.
- Those two feedthrough figures are for the smaller cells of the first
  feedthrough runs. The BUFx8 port buffers and BUFx12f repeaters that the
  flow now inserts take about 131 and 295 um2, which puts the outline at
  about 55.2% (planned). Run bank-h2-10 reported 52.0% after its clock tree,
  on a 51.95 um outline of the same height. The utilization of the routed
  partition on this outline has not been measured yet.
- The width is 3.888 + 51.96 + spine + 51.96 + 3.888 um (outer strip,
  partition, spine, partition, outer strip), 121.696 um. A row of an outer
  strip ends 0.648 um short of the partition and holds a port register
  (1.35 um) with its hold buffers, a clock leaf or the enable buffer of a
  clock-gate copy beside it. At 3.024 um the strips had no room left for
  those buffers, which then stood in the spine and drew wires across the
  partitions (runs top-32 and top-33). The strip is 81 M5 pitches and 72
  sites wide, so the west column's origin lies on the M5 grid. The die is derived with a 10 um spine. The floorplan puts the
  east column's pins on the tracks and then steps the column west by one M5
  pitch until the spine is at most 10 um, which leaves it about 9.96 um and
  gives the difference to the east strip. The exact die width is given in
  the run record of the routed top.
- The height is 90.18 + 394.2 + 9.99 + 394.2 + 19.98 = 908.55 um (south
  region, near partitions, middle channel, far partitions, north region, each
  on the 0.27 um row grid).

That gives a die of 110,567 um2 against the goal of 111,500 um2. The
first goals (20,150 and 109,200 um2) left less than one row of margin at
either level, so they were raised. The partition's outline now stands
17.4 um2 under its goal, a little more than one row of 14.0 um2.

Utilization is standard-cell area (fill and decap excluded) plus macro area,
over the core area. A partition's height is (4,657 + cell area) / (0.54 x
51.96) and the die grows by twice the change.

Regions
~~~~~~~

===============  ========================  ============  ======================
region           place (um)                size (um)     contents
===============  ========================  ============  ======================
south region     full width, y 0 to 90.2   121.7 x 90.2  port registers, FIFO
                                                         macros, coalescer,
                                                         crossbar and lane
                                                         registers, ack
                                                         queues, AHB-Lite
                                                         registers
bank0, bank2     west and east columns,    51.96 x       near partitions
                 y 90.2 to 484.4           394.2
middle channel   full width, y 484.4 to    121.7 x 10.0  clock branch point,
                 494.4                                   reset stages of bank1
                                                         and bank3, the hops
                                                         between the near and
                                                         far partitions
bank1, bank3     west and east columns,    51.96 x       far partitions
                 y 494.4 to 888.6          394.2
spine            x 55.8 to 65.8, y 90.2    9.96 wide     clock trunk, reset and
                 to 888.6                                scan distribution,
                                                         spare cells
north region     full width, y 888.6 to    121.7 x 20.0  next-level register
                 908.6                                   slices of all four
                                                         banks
outer strips     x 0 to 3.9 and 117.8 to   3.888 wide    data-array port
                 the east edge                           registers and
                                                         buffers, one spare
                                                         group per bank
===============  ========================  ============  ======================

::

    y 909 +----------------------------------------+
          |              north region              |
          |   next-level slices of banks 0 to 3    |
    y 889 +--+-------------+------+-------------+--+
          |  |             |      |             |  |
          |o |    bank1    |  s   |    bank3    | o|
          |u |     (MY)    |  p   |     (R0)    | u|
          |t |             |  i   |             | t|
          |  |             |      |             |  |
    y 494 +--+-------------+      +-------------+--+
          |    middle channel, clock branch point  |
    y 484 +--+-------------+      +-------------+--+
          |  |             |      |             |  |
          |o |    bank0    |  n   |    bank2    | o|
          |u |     (MY)    |  e   |     (R0)    | u|
          |t |             |      |             | t|
          |  |             |      |             |  |
    y  90 +--+-------------+------+-------------+--+
          |     south region: port registers,      |
          |   FIFO macros, coalescer, crossbar,    |
          |     ack queues, AHB-Lite registers     |
    y   0 +----------------------------------------+
             net0   net1   clk, ahb   net2   net3

          0  3          55     65          117 120   (x, um)

Each port's three FIFO macros stand in the quarter of the south region's
width (about 30 um) above that port's pins. Two of them stand side by side
in a lower row and one in an upper row, which leaves room between the pair
for pins and cells. The coalescer and crossbar fill the rows between and above
the macros, and each column's lane registers stand under its near partition's
south edge.

The middle channel holds no pipeline register. Every bus between the south
region, the partitions and the north region crosses it as a straight 10 um
hop from a near partition's north pin to the far partition's south pin above
it. It keeps the clock branch point and the reset stages of the far banks.
The north region holds the next-level register slices of all four banks
(355 flops and about 141 um2 each at synthesis), about 564 um2 in 2,396 um2.
Each outer strip holds the 240 data-array port registers of each of its two
banks, about 90 um2 per bank, beside that bank's array pins.

Partition
~~~~~~~~~

One partition layout is placed upright (R0) in the east column and mirrored
about the vertical axis (MY) in the west column, so that its data-array edge
always faces the die edge. Inside it the eight macros stand in one column
along the data-array edge, pins facing inward. In the upright copy this is
the R0 orientation of the macros, because their pins lie on the left edge.

===================================  ====================  ===================
macros, south to north               height (um)           logic beside them
===================================  ====================  ===================
tags 0 and 1                         2 x 46.8 = 93.6       tag compare, T2
                                                           registers (rows
                                                           15.71 um wide)
sector valid, sector dirty, ages     3 x 28.0 = 84.0       miss-status table,
                                                           wait buffer, T3
                                                           (rows 40.60 um wide)
line-buffer data 0, 1 and enables    3 x 33.6 = 100.8      sector merge, fill,
                                                           T4 command register
                                                           (rows 40.60 um wide)
===================================  ====================  ===================

A row beside a macro is the partition width less the 1 um gap, the macro and
its 2 um halo, so 51.96 - 1 - 33.25 - 2 = 15.71 um beside the tags and
51.96 - 1 - 8.36 - 2 = 40.60 um beside the narrow macros.

The column is 278.4 um of the 394.2. It starts about 13 um above the south
edge, which leaves the crossbar pins a channel, and its three groups stand
about 6.5 um apart. The order follows a request from the crossbar pins on the
south edge to the fill pins on the north edge.

The data-array pins lie on the outer edge beside the narrow state and
line-buffer macros, on M6, and reach the T4 command register across the
8.36 um macros on M5 and M6. The macros stand 1 um inside that edge, which
leaves the pins a way in. Beside the 33.25 um tag macros the detour would
be four times longer.

=====================  ===============================  =====  ==============
edge                   pins                             count  layer
=====================  ===============================  =====  ==============
south                  crossbar, ack, ``init_done``,    651    M5
                       ``ft_north_in``,
                       ``ft_south_out``
north                  next level, ``ft_north_out``,    553    M5
                       ``ft_south_in``
outer (data array)     data array                       240    M6
inner (spine)          clock, reset, scan               19     M6
=====================  ===============================  =====  ==============

``init_done`` stands on the south edge, because a far bank's walk status
returns through the near bank's feedthrough.

The pins of the south and north edges stand in 750 columns, each a south
pin, a north pin or both on one M5 track. The columns are spread evenly over
every M5 track that is clear of the M5 straps, from 0.5 um inside each
corner, and no edge pin is on M3. The 375 columns nearer the inner edge hold
the crossbar, ``ack_credit`` and acknowledgement pins on the south edge, with
``ft_north_out`` and ``ft_south_in`` above them on the north edge. The 375
nearer the outer edge hold ``ft_north_in`` and ``ft_south_out`` on the south
edge, with the next-level pins above them. A feedthrough's input and output
therefore stand about half the width apart. The clock, reset and scan pins
lie within 10 um of the middle of the inner edge, where the spine's trunk and
the chains meet.

Feedthroughs
~~~~~~~~~~~~

Each partition carries two feedthrough buses from its south edge to its north
edge, one in each direction, as plain connections in the RTL. The
north-going bus runs from ``ft_north_in[237:0]`` to ``ft_north_out[237:0]``
and the south-going one from ``ft_south_in[136:0]`` to
``ft_south_out[136:0]``. The same layout serves both copies of a column, and
each copy's buses carry other signals:

=========  ==============  ==================================================
copy       bus             carries
=========  ==============  ==================================================
near       north-going     the far bank's crossbar group and its four ack
(bank0,                    credits, all 238 bits
bank2)
near       south-going     the far bank's acks, crossbar credit and
                           ``init_done``, 38 bits
far        north-going     the near bank's next-level miss and fill ready,
(bank1,                    41 bits
bank3)
far        south-going     the near bank's next-level fill and miss ready,
                           all 137 bits
=========  ==============  ==================================================

The bit maps are given in the Karaganda-L2C interface, section Bank partition
ports. The top ties the unused inputs low (``ft_north_in[237:41]`` of a far
copy and ``ft_south_in[136:38]`` of a near copy) and leaves the unused outputs
open. No top signal runs over a partition.

After global placement the flow replaces the wire of each feedthrough with a
port buffer (``BUFx8``) beside each pin and one repeater (``BUFx12f``) in each
of three blocks of reserved rows, at 0.28, 0.5 and 0.74 of the partition's
height. The first block fills the full-width rows between the tags and the
state group. Each path's repeaters stand at 10%, 50% and 80% of the way from
its south pin's x to its north pin's x, so that the jog between the two pin
columns falls in the shorter runs. At placement no run between two stops
exceeds 120 um. A single band at mid-height would leave runs of about 194 um
on about 380 wires, about 125 ps of RC delay on M5 and 220 ps on M3. At
120 um the delay of a run falls to about 40% of that (wire delay grows with
the square of the length, estimate).

The routes do not keep to 120 um. Over the band of the tag SRAMs the
feedthroughs share M5 and M6 with the partition's own nets, and the global
route detours them around the tags, which the detailed route then follows.
In run bank-20, with the smaller cells of the first feedthrough runs, the
global route left 415 runs over 120 um, the longest 194.9 um, and the worst
feedthrough took 398.6 ps from pin to pin at SS. These long runs are an open
item. The partition gives a feedthrough 420 ps, and ``make ft-report-bank``
reports the longest run, the worst slew and the delay of every feedthrough,
on the placement or, with ``BANK_FT_ROUTE=1``, on the global route.

Each block spans only the x range of the feedthroughs that it repeats, so
the rows beside the clock pin stay free for the first clock buffers. A block
that would come within 5 um of the inner edge beside the clock, reset and
scan pins is moved below them, with 3 um of clearance.

Every north-edge pin that meets a pin of the far partition or of the north
region stands straight below that pin, at exactly the same x and on M5 like
it, so each hop across the middle channel is short and straight. One
layout serves all four copies, so the rule pairs pins of the same layout:

============================================  =================================
north pin                                     meets the south pin above it
============================================  =================================
``ft_north_out[i]``                           crossbar or ``ack_credit`` bit i
                                              of the group map
``ft_south_in[k]``, k below 38                ack, ``xbar_credit`` or
                                              ``init_done`` bit k of the ack
                                              map
``next_miss_*``, ``next_fill_ready``, bit j   ``ft_north_in[j]``
of the miss map
``next_fill_*``, ``next_miss_ready``, bit k   ``ft_south_out[k]``
of the fill map
============================================  =================================

North pins without a partner (``ft_south_in[136:38]``) and the far copies'
north-going outputs meet the north region.

Both ends of a hop stand on the top's M5 tracks only if the mirrored copies
put them there too. Both levels keep the kit's tracks, which start a quarter
pitch in (M5 at 0.012 + 0.048n um, M3 at 0.009 + 0.036n um). A pin at local
x lands at X0 + x in an upright copy at origin X0, and at X0 + W - x in a
mirrored one of width W. A pin on the partition's M5 track 0.012 + 0.048n
therefore lands at X0 + 0.012 + 0.048n upright and at X0 + W - 0.012 -
0.048n mirrored. Both are top tracks when X0 is a multiple of 0.048 um and W
is 0.024 um over one. The partition is 0.024 + 1,082 x 0.048 = 51.96 um
wide, and every partition origin lies on the 0.048 um grid. The west column
stands at 3.888 um (81 pitches), and the east column is placed with its pins
on the tracks, which puts its origin on the grid too.

The same rule for M3 would need W to be 0.018 um over a multiple of
0.036 um. No width of the M5 form meets it (51.96 um leaves 0.012 um), so a
mirrored copy can keep the tracks of only one vertical layer. The hops take
M5, and no pin of the south and north edges is on M3. The pin-pair check
(``make check-ft-pins-bank``) holds every north pin at the x and on the layer
of the south pin that it meets, and the top's detailed route shows the hops
on the tracks.

A far bank's crossbar group runs about 450 um in one cycle, from its lane
register in the south region through the near partition and across the
middle channel to the far bank's input queue. The near partition's
feedthrough is given 420 ps of that cycle at SS. The partition's input
budget on its crossbar pins is set for that far copy, and its timing views
carry the feedthrough arcs at every corner. The budgets are given in the
Karaganda-L2C constraints.

Layers and channels
~~~~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and take their power pins on M6. The top
routes signals on M2 to M7 in its own regions. M8 and M9 carry only power.
Over a partition the top has M7 alone and uses it for nothing but its power
via stacks.

The channels between partitions (the spine and the middle channel) are about
10 um wide (9.96 and 9.99 um), within the 10 um that the requirements allow.
The technology LEF gives pitches of 0.036 um on M3, 0.048 um on M5 and
0.064 um on M7, which gives a 10 um column 277 + 208 + 156 = 641 vertical
tracks. The crossbar and acknowledgement pins of
one partition count 235 + 40 = 275 wires (from the interface's port tables), so
the two far banks would need 550, or 86% of every vertical track in the
spine, before its clock trunk, power straps and cell access. A wire over a
partition can hold no repeater, and M7 there carries the via stacks that feed
the partition's M6 straps. Run top-16 still routed the lane buses over the
partitions. Those wires gave its worst setup slack (-522.2 ps at SS) and most
of its 1,084 slew misses, on the far side of the unrepeated runs. The far
banks' buses therefore pass through the near partitions, and the near banks'
next-level buses through the far ones.

Pins
~~~~

Pins are placed by script from the data flow. The south edge carries the
network ports in port order from west to east, with clock, reset, scan and
AHB-Lite in the middle. That is 816 + 82 + 19 = 917 pins over about
121.7 um, the densest edge, and they use M5 and M7.
The north edge carries the next-level ports in bank order (712 pins). Each
long edge carries its two banks' data-array ports beside the banks' array
pins (480 pins over the edge).

Taps
~~~~

The stock tap insertion leaves out rows under 14 um wide beside a macro. At
the top the partitions are macros, so the floorplan script places the taps of
the spine (9.96 um) and the outer strips (3.888 um) itself. The rows
beside the tag macros are 15.71 um wide and get end taps on both sides.

Clocking
--------

Partition tree
~~~~~~~~~~~~~~

Each partition builds a tree from its clock pin, which sits at the middle of
the inner edge. SRAM clock pins are sinks of the register tree and are
balanced with the flops, because the macros' Liberty has no internal clock
latency. Clock gates are an RTL wrapper around the kit's ICG cell, with its
test enable on ``scan_en``. Before the tree each gate is copied for every
group of at most 12 of its registers, at the group's centre, so that no
gate's subtree holds up the rest of the tree. The tree is built of SLVT
buffers for a short insertion delay, with an aim of 220 ps at SS, because
every top region's tap has to match it. In run bank-h2-10 the registers take
their clock 180.9 to 198.3 ps after the pin at SS, 187.6 ps on average
(without derates). The partition's clock-pin latency (pin to register) comes
from its timing views and is the figure that the top balances to.

Top tree
~~~~~~~~

The clock port sits at the middle of the south edge. A trunk runs up the
spine, unbranched, to the middle channel at about y 489. From there a
symmetric tree of equal wire lengths and equal buffer stages reaches the four
partition clock pins, at about y 287 and y 691, and one tap for each top
region (south region, middle channel, north region and the strip segment of
each bank). Below its tap a region's registers hang from a tree as deep as
the partition's, so their latency is the partition pin latency plus the
partition's clock-pin latency, and a register-to-register path across a
boundary sees only the residual skew of the two trees. Delay cells only trim,
by at most 40 ps on any branch.

The middle channel once held a register stage for the far banks' lanes and
acknowledgements and the near banks' next-level slices. Its registers were
clocked about 270 ps before the partitions' registers, and only about 270 ps
of delay cells could have balanced them. The lane register into a far bank's
input queue then needed about 250 ps of hold on about 750 bits, 6,000 to
7,500 buffers that the channel of about 1,200 um2 cannot hold. The stage was
removed, and every tap now matches a partition branch.

======================  ============================================
item                    rule
======================  ============================================
trunk                   clock port, up the spine to the middle
                        channel unbranched, upper layers with double
                        spacing
tree                    symmetric from the middle channel, equal
                        wire lengths and buffer stages to the four
                        partition pins and to one tap per top region
partition pins          middle of each inner edge
top leaves              a region's tap, then a tree as deep as the
                        partition's
delay cells             trim only, at most 40 ps on a branch
partition tree          short insertion delay, aim 220 ps at SS
SRAM clock pins         on the register tree at each level
clock gates             ICG wrapper, test enable on ``scan_en``
======================  ============================================

Power grid and IR drop
----------------------

Both levels have M1 and M2 follow-pin rails with M5 and M6 straps, and a
macro grid over every SRAM's M4 power pins. The top adds M8 and M9 straps over
the whole die, with via stacks through M7 onto the partitions' M6 straps.
Power enters from micro-bumps on M9. Each rail's bumps are on a 40 um pitch,
staggered with the other rail, which over 122 x 896 um gives three columns
and about 22 rows, about 66 feed points per rail. The IR analysis feeds
each rail only at its bumps, over each bump's 16 um pad footprint on the M9
straps.

SRAM power for IR is 4 mW per 64x256, 3 mW per 128x64 and 2 mW per 64x64.

==========  ==============================  ========  ==========
level       macros                          mW        mA at 0.7 V
==========  ==============================  ========  ==========
partition   2 x 4 + 3 x 2 + 3 x 3           23        33
top         12 x 2                          24        34
block       4 x 23 + 24                     116       166
==========  ==============================  ========  ==========

That is about 1.1 W/mm2 over the die before logic power, with local peaks of
10.7 W/mm2 over the 128x64 files and 8.5 W/mm2 over the 64x64 files. The SRAMs
alone draw about 2.5 mA from each bump.

The drops of the two levels add, so the 2% limit per rail is shared out.

==========  ======  ===========  =============================================
level       share   mV at 0.7 V  where the drop is
==========  ======  ===========  =============================================
partition   0.4%    2.8          lateral, M1 to M6, from the M6 pins to the
                                 cells and macro pins
top         1.6%    11.2         from the bumps over M9 and M8, down the via
                                 stacks, onto the partition M6 pins
==========  ======  ===========  =============================================

The partition's share is small because the top lands a via stack on every M6
strap, so current travels at most half a strap pitch inside the partition.
The top carries the whole block's current up to half a bump pitch (20 um)
across M9 and M8. The top's grid is sized by an IR run on the first placed
floorplan with the SRAM power at the macro sites, and the partition's by its
own run. Sign-off then uses the workload's power.

Scan and spare cells
--------------------

Every flop is a scan flop. A partition has eight chains. They are stitched
by location after the first global placement, and stitched again after the
clock tree in the order of the clock leaves, so that neighbouring flops of a
chain share a leaf or hang from adjacent ones and a shift hop sees little
skew. The top has eight chains, stitched the same way. Chain i runs
through the flops of the top and then through chain i of bank0, bank1, bank3
and bank2, in that order, which goes up the west column and down the east one
and ends near ``scan_out`` on the south edge. A lockup latch at each
partition's scan output (transparent while the clock is low) lets the next
segment capture half a cycle late, so shift hold holds across the boundary.
SRAM chip and write enables are held off while ``scan_en`` is high.

An ASAP7 clock gate whose test enable is held at 1 passes no edge in the
timer. A shift mode that held ``scan_en`` at 1 left every register behind a
clock gate without a clock, and timed only 1,698 of the bank's 8,099 scan
flops. The sign-off shift mode, like the flow's SDC, therefore leaves
``scan_en`` free, so every scan flop is timed and shift hold is repaired
and checked on all of them. The functional mode holds ``scan_en`` at 0.

Spare groups
~~~~~~~~~~~~

A spare group holds enough for one whole metal-only change of 30 gates. Its
flops sit on the local clock leaf and scan chain, and every gate input is tied
through a tie cell, so that a change can rewire it on M2 and above. The kit
has no MUX2.

==================  =====  ==========  ===========
cell                count  area (um2)  total (um2)
==================  =====  ==========  ===========
SDFHx1              4      0.365       1.458
NAND2x1             6      0.087       0.525
NOR2x1              6      0.087       0.525
INVx1               6      0.044       0.262
AOI22x1             4      0.146       0.583
OAI22x1             4      0.146       0.583
XOR2x1              2      0.175       0.350
BUFx2               2      0.073       0.146
TIEHIx1, TIELOx1    2      0.044       0.087
group               36                 4.52
==================  =====  ==========  ===========

Spares must be at least 3% of the cell area at each level, and every cell
must be within 30 um of a group.

=========  ===================  ========================  =====================
level      3% of cell area      groups needed              placement
=========  ===================  ========================  =====================
partition  0.03 x 4,793 = 144   32 (area sets the count)   spread evenly over
           um2                                             the logic area, about
                                                           20 um apart
top        0.03 x 2,700 = 81    18 for area, 31 for        9 in the south
           um2 (estimate)       reach                      region, 13 along the
                                                           spine, 2 in the middle
                                                           channel, 3 in the
                                                           north region, 4 in
                                                           the outer strips
=========  ===================  ========================  =====================

At the top the 30 um reach sets the count. Spine groups are at most 59 um
apart (2 x the square root of 30^2 - 5^2). The port buffers of each bank in
its outer strip are clustered within 30 um of that strip's group, which gets
a clock branch and a chain stitch from the middle channel or the south region.
The groups beside the miss-status logic, and near the coalescer and the
AHB-Lite registers, use SLVT gates, because the respin changes land on
critical paths.

Timing budgets
--------------

========================================  ===================================
budget                                    value
========================================  ===================================
setup                                     SS, 30 ps uncertainty, 5% OCV, 10%
                                          derate on SRAMs
hold                                      SS and FF, 8 ps uncertainty
worst setup slack at the trial placement  no worse than -50 ps at SS, with
                                          scan and clock gates in
T3 loop                                   at least 150 ps of setup slack kept
                                          in the base for the respin's term
SLVT                                      at most 35% of cells at each level
========================================  ===================================

The T3 loop has about 1,000 - 30 (uncertainty) - 100 (clock to output and
setup at SS) - 40 (OCV) - 150 (respin reserve) = 680 ps of logic (estimate).

The top ports have the budgets of the requirements (network 500/500 ps, data
array 400/400, next level 450/450, AHB-Lite 550/550, input/output delay). The
budgets of the partition pins are set in the partition configuration, and one
set serves all four copies, so each pin's budget is set for the copy with the
longer path. The crossbar and acknowledgement pins are budgeted for a far
copy, which meets the south region through the near copy's feedthrough, and
the next-level pins for a near copy, which meets the north region through the
far copy's. The data-array pins meet the port registers in the outer strips
within about 20 um. The feedthrough pins leave the repeated wire its share of
the cycle from pin to pin. The values are in the Karaganda-L2C constraints.

Area budgets
------------

===================  =====================  ====================================
item                 area (um2)             derivation
===================  =====================  ====================================
partition macros     4,657                  see `Memories`_
partition cells      6,222                  routed, run bank-17 (the plan
                                            budgeted 4,400 to 5,000)
feedthrough port     131                    750 ``BUFx8`` (planned)
buffers
feedthrough          295                    1,125 ``BUFx12f`` (planned)
repeaters
partition core       20,482.6               51.96 x 394.2 um, see `Floorplan`_
partition goal       20,500                 17.4 um2 above the core
die                  110,567                121.696 x 908.55 um (run top-37)
die goal             111,500                933 um2 above the die
four partitions      81,930.5
top-level area       28,636.4               die less partitions
top macros           2,809                  12 register files
top cells            3,665                  synthesis of RTL f95d15d, see
                                            `Sizes`_
===================  =====================  ====================================

Sizes
-----

The plan estimated the cells of each level before the RTL was written. The
synthesis counts are higher at both levels. The difference is in registers
and in what a register costs in this kit. Neither level is padded, and
nothing was cut to meet the estimates.

=========  ========  =======================  ================================
level      planned   synthesis                run
=========  ========  =======================  ================================
partition  22,000    26,176, 8,114 registers  bank RTL d9c7fd0 at MISS_ENTRIES
                                              12 (see `Miss-status table
                                              size`_)
top        13,000    25,744                   RTL 93b2105, with the middle
                                              channel's register stage
top        13,000    24,513, 8,009 registers  RTL f95d15d, with the
                                              feedthroughs
=========  ========  =======================  ================================

The top's counts include its 12 FIFO macros and the four partitions, so the
top has 24,497 standard cells of its own at RTL f95d15d. They come from
synthesis with the flow's settings (``make synth-top``, against the views of
the placed bank, four threads). A second synthesis of the same RTL kept the
top's modules apart to show where the cells go. It has 24,633 cells, because
gates are not shared across the kept borders.

=======================  =====  =====  =========  ===========================
module                   count  cells  registers  contents
=======================  =====  =====  =========  ===========================
``l2c_port_ingress``     4      6,832  2,436      port registers, FIFO
                                                  pointers and counters, the
                                                  two-entry output stage
                                                  (and 12 macros)
``l2c_port_ack_queue``   4      4,965  1,232      eight entries for each bank
                                                  in every port's queue
``l2c_crossbar``         1      3,677  964        lane registers (E3), credit
                                                  counters, arbiters
``l2c_port_next``        4      3,625  1,420      two-entry miss and fill
                                                  slices
``l2c_coalescer``        1      2,843  800        head compare and grouping
``l2c_port_array``       4      1,972  964        data-array port registers
``l2c_port_ahb``         1      639    148        registers and counters
reset, lockup latches,   -      64     45         reset stages, 32 lockup
top level                                         latches
=======================  =====  =====  =========  ===========================

About four fifths of the cells are registers and the two cells that most
registers bring with them. The kit's flop that synthesis uses (DFFHQNx1,
swapped for its scan twin in the layout) has only an inverted output and no
enable. Every register keeps its polarity, which adds
an inverter (8,369 INVx1 in the flat netlist), and a register that holds its
value takes a multiplexer in front of it (4,218 AO32x1).

The routed counts are larger again: 42,332 cells in the bank (run bank-17)
and 64,740 in the top (run top-16). Most of the top's increase was about
28,000 hold buffers behind a clock tree of about 750 ps, which the symmetric
tree and the removal of the middle channel's register stage are meant to
cut.

Respin hooks
------------

The next stepping makes two metal-only changes. Each is at most 30 gates,
built from spare cells, with any new flop taken from a spare already on its
clock leaf and scan chain. No cell moves, and the device, contact and M1
layers stay as they are. Each change is a script on the routed database,
proved equivalent to its RTL patch and signed off again.

=========  ===================================  ==============================
level      change                               what the base keeps for it
=========  ===================================  ==============================
partition  once an entry's fill has started     the ``fill_started`` bit of
           it takes no more merges, and later   each entry, a merge decision
           requests to its line wait            built as one small gate group,
                                                150 ps of T3 slack, SLVT
                                                spares beside the miss-status
                                                logic
top        CTRL bit 1 keeps atomics out of the  CTRL bit 1 reserved (reads
           cross-port coalescer                 0), the atomic group rule as
                                                one gate level, spares near
                                                the coalescer and AHB-Lite
                                                registers
=========  ===================================  ==============================

In the respin, a request waits when its T3 follows the T3 of its entry's
first fill beat, and merges as in the base when its T3 comes first. A fill
slot and a request never share T3. Beats kept by a sector miss do not start
the fill, so until the first fill beat a request to a kept sector is still
performed on the data array. A request that waits stays in the wait buffer,
with every later request to its line, until the entry retires. It then
replays as a hit, or as a sector miss on the same way with a new entry when
it asks for a sector that the entry did not fetch.

The entry retires under rule 8, so the wait also covers the service of every
waiter, one whose port has no acknowledgement credit included, and the
victim's write-back up to ``evict_done``. The block sets no bound on the
write-back. A line that has just replaced a dirty line therefore holds its
requests for as long as the next level takes to accept the write-back, and
five waiting groups stop the input queue for every line of the bank (see
`Wait buffer`_). Ending the wait once every requested beat is written and
every waiter is served would take about 12 more gates in the RTL patch
(estimate). The respin keeps the patch as it is and states the wait in the
interface.

In the respin, CTRL bit 1 (ATOMIC_ALONE) resets to 0 and reads back what was
written. While it is 1 an atomic joins no group, so the group ahead of it
closes and the atomic leads a group of its own. A write of the bit takes
effect from the cycle after its data phase, like one of COALESCE, and the bit
has no effect while COALESCE is 0. Its flop is a spare scan flop without
reset, so its reset is built from spare gates on the registered reset.
Software tells the two revisions apart by reading CTRL, writing the value
read with bit 1 set, reading CTRL again and writing the first value back.
Only the respin returns bit 1 set, and CTRL ends as it was on both.

The partition change adds about 16 gates to the tail of the T3 loop, which a
metal-only change cannot size or move, so both RTL patches are synthesized
and timed at the first full pass and the base keeps the slack they need.

Verification
------------

The message protocol and the T1 to T4 pipeline are model-checked before the
partition RTL is written, at two ports, one bank, two lines in one set, two
sectors, two entries and two ways in one tag row. What the models found, and
what they leave out, is in the Karaganda-L2C protocol models.

A transaction-level reference model and the self-checking top-level testbench
are written from this specification and the interface, by another author than
the RTL's. The testbench covers ordinary traffic, merges, same-line storms, a
full miss-status table, a full wait buffer, fills in every order, a waiting
read whose port has no acknowledgement credit free, reset in mid-traffic, an
access in the first cycle after reset, AHB-Lite accesses and a sustained
workload. In every run it checks that no bank has more reads of one port
commanded and not yet acknowledged than its eight credits of that port. The
workload offers a request on every port in every cycle, spreads each cycle's
requests over the four banks, stays within resident lines after a warm-up and
prints ``FIGURE requests_per_cycle``, which must be at least 3.9. It also
gives the activity for power. The project's own bench runs also compare, in
every cycle, each far bank's crossbar pins and ack credits with its lane
register and the queues' credits, and each near bank's next-level pins with
its slice in the north region, field by field against the reference model's
bit maps of the feedthroughs. That check looks inside the design, so the
sign-off bench, which also runs on netlists, leaves it out. Each fault of the
design review has a test or run (the Karaganda-L2C design review).
