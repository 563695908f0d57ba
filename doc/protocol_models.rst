Bank protocol models
====================

The miss handling of ``l2c_bank`` is checked by two Murphi models before
its RTL is written. The message model treats every step of a request, a
fill, an evict and a write-back as one atomic message and asks whether the
rules in the Karaganda-L2C architecture, section "Miss handling", keep the
cache correct in every order of those messages. The pipeline model runs
the same rules cycle by cycle through T1 to T4, with the row copies,
forwards, holds and the line-buffer write that the plan gives, and asks
whether the timing keeps them correct. Both models found faults in the
rules as written, and each fault is now a testbench test.

The sources are ``model/message.m`` and ``model/pipeline.m``. You run them
with ``make model``, which needs the Debian package ``rumur`` and gcc, and
runs outside CI.

The models
----------

Both models work at the smallest size at which requests collide: two
network ports, one bank, two lines (A and B) in one set, two sectors per
line, two miss-status entries and two ways, both in one tag row. A line
miss may take any way that no active entry holds. This stands for every
replacement state, because the other fourteen ways of a real set can all
hold other lines.

=======================  ===============================  ===============================
item                     message model                    pipeline model
=======================  ===============================  ===============================
time                     one message per step             one clock cycle per step
requests                 one member at a time             groups of one or two members
beat                     one beat per sector, 2 bytes     one beat per sector, 1 byte
waiters per entry        2                                2
wait-buffer slots        2, input stops when full         4, input stops below 4 free
next level               reads memory when it takes a     reads memory when it presents
                         miss, returns fills in any       a fill, in any order and cycle
                         order
data array               performs each command at issue   performs each command at T4
write-back               queued, accepted, then           accepted with its evict done
                         ``evict_done``                   in one step
=======================  ===============================  ===============================

The message model's bank takes one request from either port at a time and
performs it at once: a hit, a merge into an entry, a sector or line miss,
or a move to the wait buffer. Fills, write-backs and ``evict_done`` are
messages of their own that the next level and the array send in any order
the interfaces allow. A message that the receiving state does not expect
is an error: a fill for an idle entry, for a sector the entry did not ask
for or for a sector already filled, a second miss for one sector of an
entry, an ``evict_done`` with no evict pending, and a second
acknowledgement of one request.

The pipeline model holds one group or one fill beat in each of T1 to T4.
In every cycle the crossbar may offer a group, the next level may present
one fill beat, and the array may report the oldest write-back done. T1
reads the tag, sector-state and age row, T2 compares tags, T3 compares the
line against the entries, the victims and the wait buffer and updates the
tables, and T4 writes the row, issues the array commands and the
next-level misses, writes the line buffer and acknowledges. A fill beat
takes T3 as a slot of its own and holds T1 and T2 for that cycle. A tag
write at T4 holds T1 for one cycle. A group released from the wait buffer
takes T1 ahead of the input queue.

What they check
---------------

Every request gets a version of its beat when the bank takes it: a read
or an atomic records the newest write ordered before it, and a write or
an atomic makes a new version. Requests of one line are ordered by bank
arrival, and the members of a group in port order.

==========================  ======================================================
property                    check
==========================  ======================================================
ownership                   no line is valid in two ways, no two active entries
                            share a line or a way, and an active entry's way holds
                            its line's tag once the tag write has passed T4
data                        every read and atomic returns the version recorded at
                            its arrival, checked when the array performs it
order                       the same check orders a read against every write of
                            its beat, before and after it. The idle check below
                            orders writes against each other.
write never lost            when the bank is idle, every beat in the cache holds
                            the newest version, a clean beat matches the next
                            level, and every other beat's newest version is in
                            the next level
deadlock                    no state without an enabled step (stuck check), and
                            from every state the idle state, in which every
                            request is acknowledged, can be reached (liveness)
ages                        pipeline model only: the age row stays a legal order
                            and the way accessed last is the youngest
==========================  ======================================================

Running the models
------------------

``make model`` first runs the four passing configurations and then the
fourteen fault runs. A fault run takes one rule or fix out of a model and
passes only if the checker finds a counterexample that reports the
expected check. Every run stops with a failure after 300 s. Outputs go to
``build/model/``, one log per run, and the script ``model/check.sh`` prints
each run's progress and outcome. ``make model-pass`` and
``make model-faults`` run each half.

=====================  ========================================  ==========  ========
run                    constants                                 states      seconds
=====================  ========================================  ==========  ========
message                4 requests, reads and writes, write       711,070     104
                       enables byte 0 or both
message_atomics        3 requests, reads, writes and atomics     861,037     139
pipeline               3 requests, reads and writes              184,032     177
pipeline_groups        5 requests, atomics, one line, sector 0   194,040     166
=====================  ========================================  ==========  ========

The figures are from ``make model THREADS=8`` on a 15-core machine shared
with other jobs. Every fault run found its counterexample within 20 s,
and the whole of ``make model`` took 20 minutes, most of it compiling. Most of the time goes to the liveness check, which runs after
the state space has been explored.

Faults in the rules as written
------------------------------

Each fault below is a counterexample that a model found against the plan
as written. The fix is the smallest change that keeps the plan's intent,
and the models as committed contain it. Each trace lists only the steps
that matter. The model constant that takes the fix out is given, so you
can reproduce the trace.

M1: a sector miss fetches a valid sector again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 4 keeps the other sectors of a sector miss, and rule 1 adds any
sector that the entry has not requested. A request to a kept sector is
therefore merged as a new sector and fetched again, and the stale fill
overwrites the sector (``KEEP_VALID_SECTORS=0``).

1. Port 1 writes A sector 0, byte 0. Line miss, folded, filled, retired.
   A sector 0 is valid and dirty.
2. Port 0 reads A sector 1. Sector miss on the same way.
3. Port 1 reads A sector 0. It merges as an unrequested sector, and a
   second miss for A sector 0 goes out.
4. The next level returns A sector 0 without the write. The read of
   step 3 returns the old byte, and the write of step 1 is lost.

Fix: a sector miss sets its entry's filled flags from the way's valid
sectors. A request to a kept sector is then performed on the data array
as a filled beat.

M2: a write to a filled beat leaves its sector clean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 1 performs a request to a filled beat on the data array, and the
interface makes a sector dirty at retirement only if a write was folded
into it. A write to a filled beat while the entry is still open is then
written to the array but never to the next level
(``DIRTY_ON_FILLED_WRITE=0``).

1. Port 1 reads A sector 0 (line miss) and writes A sector 1, which
   folds and adds sector 1.
2. The fill of A sector 0 arrives and the read is served. The entry stays
   open for sector 1.
3. Port 0 writes A sector 0, byte 1. The beat is filled, so the write is
   performed on the array.
4. The fill of A sector 1 arrives and the entry retires. Sector 1 is
   dirty, but sector 0 is valid and clean, so the write of step 3 is
   dropped when A is evicted.

An entry that waits for ``evict_done`` stays open in the same way.

Fix: every write performed while its entry is open marks the entry's
sector written, and retirement sets the dirty bit of every written
sector, folded or not.

M3: a released request is overtaken by a younger one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 3 lets a request leave the wait buffer and enter T1 again. Once it
has left, T3 no longer finds its line in the wait buffer, so a younger
request to that line that is already in T2 or T3 goes ahead of it
(``RELEASE_KEEPS_SLOT=0``).

1. Cycle 1: port 0 reads A sector 1. Line miss, the read waits in the
   entry.
2. Cycle 3: port 0 writes A sector 1. Rule 2 sends it to the wait buffer.
3. Cycle 4: port 1 reads A sector 1. It reaches T3 behind the write and
   waits too, unless the write has been released.
4. Cycle 7: the fill of A sector 1 takes T3 while the read of step 3 is
   held in T2. The write is released at the end of the next cycle.
5. The read reaches T3 before the write, finds A filled and no A request
   in the wait buffer, and returns the data from before the write.

Fix: a released group keeps its wait-buffer slot, marked in flight, until
it passes T3. T3 finds its line in the wait buffer, and no younger group
of the line is released meanwhile. A member that must wait again stays in
the same slot, and the slot is freed when its last member is performed.

M4: a group can need more wait-buffer slots than the stop leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stop at fewer than four free slots counts one request for each of
T1 to T3, but a group has up to four members and each waiting member
takes a slot. In the real bank three groups in flight and the group
deciding at T3 can bring 16 members against 8 slots (``GROUP_SLOTS=0``,
4 slots in the model).

1. Cycle 1: port 0 sends an atomic to A. It misses, allocates an entry
   and waits.
2. Cycles 2 to 4: a write and a read of A from single ports, then a
   group of two reads of A. None of them sees a full wait buffer when it
   is accepted.
3. They reach T3 one after another and all wait behind the atomic. The
   fifth member finds no slot and is lost.

Fix: a wait-buffer slot holds the waiting members of one group, in port
order, with the group's line and data. The stop then counts groups, as
the plan intends. The stop uses the registered slot count, so the
threshold of four covers the group deciding at T3 and the three behind
it.

M5: the row forward must reach the T3 decision in its own cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan forwards every row written at T4 to T1, T2 and T3. If the forward
only updates the copy that T3 passes on, the decision at T3 uses the row
from before the write, while the table already shows what T4 did in that
cycle (``FORWARD_T3_SAME_CYCLE=0``).

1. Cycle 1: port 0 writes A sector 0. Line miss on way 0, folded.
2. Cycle 4: port 0 writes B sector 1. It is held in T2 while a fill takes
   T3.
3. Cycle 7: the next level presents the fill of A sector 0, which takes
   T3 in cycle 8. In cycle 9 its T4 merges the write, sets sector 0 valid
   and dirty, and retires the entry.
4. In cycle 9 B decides at T3. Way 0 is free, and the row it sees shows A
   clean, so B takes way 0 with no evict. The write of step 1 is lost.

Fix: the row written at T4 is forwarded into the T3 decision in the same
cycle. The timing budget of the T3 loop must include this path.

Rules of the plan that the models confirm
-----------------------------------------

Each fault run takes out one rule that the design review added, and the
model finds the failing case that the review gave. These runs show that
the checks can fail, and that each rule is needed at the model's size.

=====  ====================================  =========================================================
rule   fault run (constant)                  counterexample found
=====  ====================================  =========================================================
R1     pipeline_no_forward                   Port 0 writes A, then reads B in the next cycle. Both
       (``FORWARD_ROW=0``)                   miss. B's T4 writes the row read at its T1 and erases A's
                                             tag, while A's entry owns that way.
R2     message_no_write_wait                 Port 1 reads A sector 1 (miss), port 0 writes A sector 1.
       (``WRITE_WAITS=0``)                   The write folds, and the read returns it.
R3     message_no_added_sector               Port 1 reads A sector 1 (miss), port 0 writes A sector 0.
       (``ADD_SECTOR=0``)                    Sector 0 is never fetched, and the write is lost when the
                                             entry retires.
R3     message_sector_miss_new_way           Port 1 writes A sector 0 (miss, retired), port 0 reads A
       (``SECTOR_MISS_SAME_WAY=0``)          sector 1. The sector miss takes a second way, so A is
                                             valid twice.
R4     message_no_victim_hold                A dirty, B's miss evicts it, port 0 reads A. The next
       (``KEEP_VICTIM=0``)                   level reads A before it accepts the write-back, and the
                                             read returns old data.
R5     pipeline_low_stop                     The input stops only below three free slots. An atomic
       (``STOP_FREE=3``)                     to A misses and waits, and four reads of A follow from
                                             single ports. The group at T3 and three behind it find
                                             one slot too few, and a read is lost.
R6     pipeline_fill_on_arrival              Port 0 writes A sector 1 twice in two cycles (miss). The
       (``FILL_SLOT=0``)                     fill, merged on arrival, retires the entry before the
                                             second write's T4, which is lost.
R6     pipeline_no_read_around               Port 0 writes A sector 1 twice (miss). The fill's T4
       (``READ_AROUND=0``)                   follows the second write's T4 and reads the line buffer
                                             without it, so the second write is lost.
R7     message_no_merged_flag                Port 1 writes A sector 0 byte 1 (miss, retired). Port 0
       (``MERGED_FLAG=0``)                   reads B sector 0 in the same entry, and the fill merges
                                             A's byte into B.
=====  ====================================  =========================================================

What had to be decided
----------------------

The plan leaves the following open. The models take the choices below,
and the RTL and the interface specification must follow them.

- Sector state: in the pipeline, a sector becomes valid (and dirty, if a
  write was merged) at the T4 of its fill, not at retirement. An entry can
  retire on ``evict_done``, which has no pipeline slot to write a row, so
  retirement only frees the entry. The interface's "Retire" paragraph says
  that sectors become valid at retirement and needs this change.
- Retirement happens at the T4 of the last fill beat, or when
  ``evict_done`` arrives, and never before the fill's T4 has written the
  array. A fill at T3 only marks its beat filled.
- The waiters of a beat are served by commands issued at the fill's T4,
  ahead of any command of a later slot.
- A group released from the wait buffer takes T1 ahead of the input queue.
  A slot leaves when its first member can go on.
- A fill beat has priority over the group in T2, which holds for one
  cycle.
- A merge into an entry writes no row. Only an allocation, a hit (ages,
  dirty), a write to a filled beat (dirty) and a fill write the row.
- An atomic that misses allocates an entry as a read would, waits, and
  leaves the wait buffer when the entry has retired, then performs as a
  hit.
- The victim is any way that no entry holds. The age row is kept and
  checked but does not steer the choice.

What the models leave out
-------------------------

- Reset and the set walk. Both models start after the walk, with tags
  invalid and the next level holding version 0 of every beat.
- The second beat of a sector, so fills of one sector in either beat order
  are not covered. Sector-level cases are.
- Byte 1 alone as a write enable in the message run with four requests.
  The three-request run with atomics offers all enables.
- Two writes to one beat combined in one group, groups of three or four
  members, and the coalescer and crossbar themselves. The message model
  takes a group's members one at a time, which the interface makes
  equivalent.
- Credits, the input queue, the acknowledgement queues and the data-array
  command queue. The array performs commands in order, so a queue in front
  of it changes no outcome.
- The replacement order. Any free way may be the victim.
- More than three requests with atomics (message model), more than three
  requests on two lines (pipeline model), and more than five on one line.

Tests from the models
---------------------

Each counterexample above becomes a testbench test. All addresses are in
bank 0, set 0: line A is ``0x00_0000_0000``, line B is ``0x00_0000_8000``,
and lines C0 to C15 are ``0x00_0001_0000 + k * 0x8000``. Sector 0 is beat 0
(offset ``0x00``), and sector 1 is beat 2 (offset ``0x20``). Unless a test
says otherwise, coalescing is on, the next-level model answers a miss
after 20 cycles, and the array model returns ``evict_done`` 10 cycles
after an evict. To make a line's way the victim, you fill set 0 with clean
lines and read every other line once, so that its way holds the oldest
age. Every test ends with a read of each line it wrote, which must return
the written bytes, and with a check that every request was acknowledged
exactly once.

.. list-table::
   :header-rows: 1
   :widths: 12 55 33

   * - test
     - stimulus
     - expected
   * - model_m1
     - Port 0 writes A beat 0, enables ``0x00FF``. After its fill, port 0
       reads A beat 2, with the next level holding this miss for 50
       cycles. During that time port 1 reads A beat 0.
     - The read returns bytes 0 to 7 of the write and bytes 8 to 15 from
       the next level. The next level sees one miss for A sector 0 in the
       whole test.
   * - model_m2
     - Port 0 reads A beat 0 (miss) and writes A beat 2. The next level
       answers sector 0 at once and holds sector 1 for 50 cycles. After
       the read's data, port 1 writes A beat 0. Then make A the oldest in
       a full set 0 and miss on C15.
     - The evict of A carries sectors 0 and 1 as dirty, and the next
       level then holds both writes.
   * - model_m3
     - Port 0 reads A beat 2 (miss), writes A beat 2 (all enables), and
       reads A beat 2 again, in three consecutive cycles. Sweep the next
       level's answer from 0 to 8 cycles after the second read is
       accepted.
     - The first read returns next-level data. The second read returns
       the write.
   * - model_m4
     - Port 0 sends an atomic to A beat 0 (miss). In each of the next
       three cycles all four ports read A beat 0, so that each cycle
       forms one group of four.
     - Thirteen acknowledgements. The atomic returns next-level data, and
       every read returns the atomic's data. No stall.
   * - model_m5
     - Fill set 0 with C0 to C15. Port 0 writes A beat 0 (miss), and the
       next level holds its fill. Read each resident C line once, so that
       A's way is the oldest. Port 1 reads B beat 0 (miss) so that A's
       fill enters the bank 0 to 6 cycles after B's read is accepted
       (sweep).
     - If B takes A's way, the array gets an evict of A with sector 0
       dirty first. A later read of A returns the write.
   * - model_r1
     - Port 0 writes A beat 0, then reads B beat 0 in the next cycle.
       Both miss, and their victims lie in ways 0 to 7.
     - Both lines are resident afterwards: a read of each hits with no
       further next-level miss.
   * - model_r2
     - Port 0 reads A beat 2 (miss), then writes A beat 2, byte 15 only.
     - The read returns next-level data without the written byte.
   * - model_r3a
     - Port 0 reads A beat 2 (miss), then writes A beat 0, byte 8.
     - The next level sees a miss for A sector 0, and the write is kept.
   * - model_r3b
     - Port 0 writes A beat 0 (miss). After it retires, port 0 reads A
       beat 2.
     - No evict. Every later access to A uses one way (array command
       ``way``).
   * - model_r4
     - Make A dirty. A miss of B evicts A, and the array model accepts
       the write-back 100 cycles late. Port 0 reads A beat 0 right after
       the miss.
     - The read returns the written data. The next level sees A's miss
       only after the write-back.
   * - model_r5
     - Port 1 sends an atomic to A beat 0 (miss), and the next level holds
       the fill for 50 cycles. Port 0 then reads A beat 0 in every cycle
       for 12 cycles.
     - The bank stops taking groups while the wait buffer is short of
       slots, and no read is lost. Every read returns the atomic's data.
   * - model_r6a
     - Port 0 writes A beat 2 (miss) and writes it again in the next
       cycle with other enables. Sweep the fill from 0 to 6 cycles after
       the second write is accepted.
     - Both writes' bytes are in A beat 2.
   * - model_r6b
     - As model_r6a with the second write two cycles after the first.
     - As model_r6a.
   * - model_r7
     - Port 1 writes A beat 0, byte 8 (miss) and the entry retires. On an
       idle bank, port 0 reads B beat 0 (miss), which takes the same
       entry.
     - B's read returns next-level data for B.
