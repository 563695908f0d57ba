Design review
=============

The plan of Karaganda-L2C was reviewed against its requirements before
design work began, by working concrete cases through it and recomputing
its budgets. Every fault below was shown with a failing case. Rows R1 to
R15 come from that review, and the Karaganda-L2C architecture carries
their fixes. Rows M1 to M5 are faults that the bank protocol models found
in the fixed plan afterwards. Their fixes are in the models, and the
interface specification and the bank RTL must carry them. The models, their traces and the tests named
``model_*`` are described in the Karaganda-L2C bank protocol models,
sections "Faults in the rules as written" and "Tests from the models".
Rows R22 to R25 are faults that the first full pass through layout showed in
the floorplan, the clock tree, the shift mode and the outline. The
Karaganda-L2C architecture, section Revision after the first full pass,
carries their fixes. Rows R26 to R35 come from a review of the feedthrough
change by a reviewer who had no part in it and who read only the
requirements and the changed specification. Where their fix lies in the
layout, the row names the run or check that shows it. Rows R36 to R45 come
from a review of the respin changes by a reviewer who had no part in them
and who read only the requirements, the changed specification, the
interface and the RTL patches. Rows R46 to R48 come from a review of the
top's respin change on base 1.1 by a reviewer who had no part in the cut
and who read the requirements, the interface's CTRL section and the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The tag macro has no write mask, so a tag write rewrites the row read
       at T1. Two misses to one set one cycle apart, with victims in one
       row: the second writes back the first's old tag. A dirty bit and an
       age update are lost the same way.
     - serious
     - Every row written at T4 is built from the newest copy and forwarded
       to T1, T2 and T3 of the same set.
     - Bench: back-to-back misses to one set with victims in one row, then
       both lines read; a write hit followed by a miss in the same set
       (``model_r1``). Pipeline model, fault run ``pipeline_no_forward``.
   * - R2
     - A read of an unfilled beat waits in an entry, a later write to that
       beat folds into the line buffer, and the read returns the newer data.
     - serious
     - A write to an unfilled beat with older waiting reads waits, with
       every later request to its line, until they are served.
     - Bench ``model_r2``. Message model, fault run
       ``message_no_write_wait``.
   * - R3
     - A merge to a sector the entry did not request is never filled, so
       the entry never retires. A sector miss on a resident line takes a
       second way, so the line is valid twice.
     - serious
     - A merge to a new sector adds it and sends one more miss. A tag hit
       with the sector invalid is a sector miss on the same way, without
       an evict.
     - Bench: sequential beats through a missing line; sectors 0, 1, 0 of
       one line (``model_r3a``, ``model_r3b``). Message model, fault runs
       ``message_no_added_sector`` and ``message_sector_miss_new_way``.
   * - R4
     - A dirty victim's write-back leaves through the array, and a new miss
       to the victim can reach the next level first and return stale data.
     - serious
     - The entry keeps the victim's line until ``array_evict_done``, and
       requests to it wait.
     - Bench with an array model that delays write-backs (``model_r4``).
       Message model, fault run ``message_no_victim_hold``.
   * - R5
     - With the table full and the wait buffer one slot from full, three
       requests in T1 to T3 find no slot at T3 and are lost.
     - serious
     - Eight slots, and the input queue stops when fewer than four are free.
     - Bench: full table, full wait buffer and back-to-back misses
       (``model_r5``). Pipeline model run ``pipeline_groups``, fault run
       ``pipeline_low_stop``. See M4.
   * - R6
     - A write merged into an unfilled beat writes the line buffer at T4
       while the fill of that beat reads it, so the write is lost.
     - serious
     - Fill beats enter T3 as slots, and the fill reads around a line-buffer
       write in flight.
     - Bench: write and fill of one beat in adjacent cycles, both orders
       (``model_r6a``, ``model_r6b``). Pipeline model, fault runs
       ``pipeline_fill_on_arrival`` and ``pipeline_no_read_around``.
   * - R7
     - SRAM state comes up with any contents, so the first miss after reset
       evicts garbage. A reused entry merges a fill under an earlier line's
       byte enables.
     - serious
     - A 64-cycle walk after reset before the ports open. A per-beat merged
       flag, cleared at allocation.
     - Bench: first access in the first ready cycle; write, retire and reuse
       of one entry (``model_r7``). Gate-level runs from all ones. Message
       model, fault run ``message_no_merged_flag``.
   * - R8
     - Reset in mid-traffic loses sender credits, overflows the array
       credits, lands an old fill in a reused entry, and HREADYOUT low
       during reset breaks AHB-Lite.
     - serious
     - ``rst_n`` reaches senders, arrays and next level together. Credits
       are granted after the walk. HREADYOUT is high during reset.
     - Bench: reset in mid-traffic with its models reset on the same edge,
       credit totals checked, no response to an old request.
   * - R9
     - Crossbar, ack and next-level wires to inner-edge pins must pass the
       10 um spine: about 585 wires against about 640 tracks.
     - serious
     - Crossbar and ack pins on each partition's south edge, next-level pins
       on its north edge, far-bank buses on M7 over the near banks.
     - Global route of the top with no overflow. The floorplan check holds
       the pin sides.
   * - R10
     - 116 mW of SRAM power gives about 2.4% drop with bumps 50 um apart fed
       at single points.
     - serious
     - Bumps at 40 um per rail fed over their pads. 0.4% partition and 1.6%
       top. Grid sized by an early IR run.
     - IR run on the first placed top floorplan, then the sign-off IR check
       at both levels.
   * - R11
     - The table, wait buffer, compares and T2 registers do not fit the
       14.75 um rows beside the tag macros.
     - moderate
     - Only the tag compare and T2 registers beside the tags. The table and
       T3 logic beside the state macros.
     - Placement density map and the T3 paths at the trial placement.
   * - R12
     - About 1,400 SRAM inputs per bank need hold buffers, and repair adds
       8 to 24% area, so the core reaches 56 to 62%.
     - moderate
     - Cells budgeted at 4,400 to 5,000 um2. Partitions 50 x 350 um, die near
       114 x 820 um.
     - Utilization measured after routing by the project's script.
   * - R13
     - Port buffers in the 2 um outer strips are up to 150 um from any top
       area, so spare groups there have no clock leaf or chain.
     - moderate
     - Each bank's array-port buffers clustered within 30 um of one strip
       group with its own clock branch and chain stitch.
     - Spare-coverage script. Scan shift simulation through every chain.
   * - R14
     - The partition change adds about 16 gates to the one-cycle T3 loop,
       which a metal-only change cannot size. The kit has no MUX2.
     - moderate
     - At least 150 ps of T3 slack kept. SLVT spares beside the miss-status
       logic. The change's patch timed at the first full pass.
     - Timing of the patched netlist at the first full pass, then the
       respin's sign-off.
   * - R15
     - With ``scan_en`` held at 1 an ASAP7 clock gate passes no edge in the
       timer, so gated registers are never timed or hold-repaired in shift.
     - moderate
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes hold
       it.
     - Sign-off shift-mode hold at FF on every chain.
   * - M1
     - A sector miss keeps the other sectors, but a request to a kept
       sector merges as a new sector and fetches it again. The stale fill
       overwrites a dirty sector.
     - serious
     - A sector miss sets its entry's filled flags from the way's valid
       sectors, so kept sectors are performed on the array.
     - Bench ``model_m1``. Message model, fault run
       ``message_refetch_valid_sector``.
   * - M2
     - A write to a filled beat while its entry is still open goes to the
       array, but the sector becomes valid and clean at retirement, so the
       write is dropped at eviction.
     - serious
     - Every write performed while its entry is open marks the sector
       written, and retirement makes every written sector dirty.
     - Bench ``model_m2``. Message model, fault run
       ``message_clean_filled_write``.
   * - M3
     - A request released from the wait buffer is no longer found there at
       T3, so a younger request to its line in T2 or T3 overtakes it.
     - serious
     - A released group keeps its slot until it passes T3, and returns to
       that slot if it must wait again.
     - Bench ``model_m3``. Pipeline model, fault run
       ``pipeline_release_frees_slot``.
   * - M4
     - Each waiting member takes a slot, so the group at T3 and three groups
       behind it can bring 16 members to 8 slots.
     - serious
     - A slot holds the waiting members of one group. The stop uses the
       registered slot count.
     - Bench ``model_m4``. Pipeline model run ``pipeline_groups``, fault run
       ``pipeline_member_slots``.
   * - M5
     - If the T4 row write reaches T3 only a cycle later, a miss at T3 can
       take a way just retired at T4 and see its sector clean, so a dirty
       line is replaced without an evict.
     - serious
     - The T4 row write is forwarded into the T3 decision in the same cycle,
       and the T3 loop's timing includes it.
     - Bench ``model_m5``. Pipeline model, fault run
       ``pipeline_late_forward``.
   * - R16
     - A sector miss is open on a line whose kept sector 0 is dirty. A read
       of sector 0 merges as an unrequested sector and is fetched again, and
       the stale fill overwrites the dirty data. This is M1 reached by a
       read.
     - serious
     - None needed. The RTL carries the fix of M1, so the entry starts with
       its kept sectors requested and their beats filled.
     - Bank test ``kept_sector_race``: a read and a write of sector 0 from
       0 to 5 cycles behind the sector miss, performed while the fill is
       held, and no second miss. Bench ``model_m1``.
   * - R17
     - A read waits on a beat, and a write to that beat arrives just after
       the beat's fill. Rule 2 holds writes only to unfilled beats, so the
       write is performed behind the fill and can reach the array ahead of
       the waiter's access, which then returns the newer data.
     - serious
     - None needed. The RTL holds a write behind every waiting read of its
       beat, filled or not, as the interface states. Rule 2 of the bank
       specification now says so too.
     - Bank test ``waiter_write_race``: the write from 4 cycles before to 8
       after the fill. Holding only unfilled beats fails it at 0 to 3.
   * - R18
     - A fill must set its sector valid, but it enters at T3 and has no copy
       of its set's sector-state row. A row rebuilt from a copy taken at
       allocation clears the dirty bit of another way written since, and
       that way is later evicted without a write-back.
     - serious
     - None needed. Sector state is written only by requests at T4, under
       the register files' bit mask, and a fill writes none. The bank
       specification, section Miss handling, now says so.
     - Bank test ``fill_state_race``: a write hit on another way of the set
       from 3 cycles before to 6 after the fill, then both lines evicted
       with their sector 0.
   * - R19
     - No rule says what an atomic does when its beat is not in the cache.
       Folded into the line buffer it never returns the old beat, as a
       waiter it loses its data, and waiting without an entry it waits
       forever.
     - serious
     - None needed in the RTL. An atomic that misses takes an entry or adds
       its sector as a read would, without a waiter, and waits in the wait
       buffer with its data, ahead of later requests to its line, until the
       line has no active entry. The interface and the bank specification
       now say so.
     - Bank test ``atomic_miss``: atomics to an absent line, and to a
       requested and an unrequested sector of a line whose fill is held.
       Bench ``model_m4``.
   * - R20
     - Port 0 sends a stream of atomics to one line and port 1's head is a
       write to it. In every cycle port 0's head leads the only group for
       the line, the write cannot join a group that holds an atomic, and
       the crossbar has no other group to choose. Port 1 waits for as long
       as the stream lasts, and hangs if port 0 polls a lock that the write
       releases.
     - serious
     - A head that no group took is marked until it is taken, and a marked
       head leads its line's group ahead of unmarked ones, the lower port
       first among equals. Members still join above the leader in port
       order. The interface, section Groups in the coalescer, and the
       reference model say so.
     - Bench ``merge`` and the top-level directed test: a write on port 1
       behind a stream on port 0, with coalescing on (atomics) and off
       (reads). Before the fix the write waited 130 and 335 cycles, until
       the stream ended, and now 21 and 16.
   * - R21
     - The shift mode holds ``scan_en`` at 1, so no clock gate passes an
       edge in the timer, and 6,401 of the bank's 8,099 scan flops have no
       clock. The functional mode holds it at 0, which turns the SI checks
       off. Two adjacent chain flops behind gates, whose scan hop misses
       hold by 10 ps at FF after routing, pass both modes. The flow's SDC
       leaves ``scan_en`` free, but serves only repair.
     - moderate
     - A check of the project's own times each level's final netlist with
       its extracted parasitics at SS and FF on the shift mode's SDC with
       ``scan_en`` freed. It fails on a negative slack and on a scan cell
       without a clock. The bank passes it (SI hold +7.9 ps at SS). The
       first routed top misses by up to 23.5 ps at FF, ten of those hops
       behind gates, and the misses stand in the open items.
     - ``make shift-hold-bank`` and ``make shift-hold-top``. Bad input
       ``shift_hold_gated_pair.v``: hold -18.1 ps at FF, and both flops
       without a clock with ``scan_en`` held at 1.
   * - R22
     - The middle channel's registers are clocked about 270 ps before the
       partitions' registers, and only about 270 ps of delay cells could
       balance them. The E4 lane register into a far bank's input queue
       then needs about 250 ps of hold on about 750 bits, 6,000 to 7,500
       buffers in a channel of 1,219 um2.
     - serious
     - The middle channel's register stage is removed. A far bank is
       reached in one cycle through the near bank's feedthroughs, and the
       partition's crossbar input budget is set for the far copy. Each
       top region's clock tap matches a partition branch plus the
       partition's tree depth.
     - Top placement and clock tree runs (``make place-top``, ``make
       cts-top``): hold-fix cell count, port register spread at SS and FF
       (``make port-clock-top``), and the far bank's crossbar and fill
       paths at SS. Bench: the feedthrough check in every cycle (``make
       bench``), fault run ``swapped_feedthrough`` (``make bench-faults``).
   * - R23
     - The sign-off shift mode holds ``scan_en`` at 1, so the flops behind
       clock gates have no clock, and the bank's shift mode times only
       1,698 of its 8,099 scan flops.
     - serious
     - The sign-off shift mode leaves ``scan_en`` free. The functional mode
       holds it at 0.
     - The sign-off shift mode at SS and FF at each level (``signoff run``,
       checks slack and electrical), with its count of timed scan flops
       (``make shift-hold-bank`` and ``make shift-hold-top``).
   * - R24
     - One repeater band at mid-height leaves runs of about 194 um on about
       380 feedthrough wires, about 125 ps of RC delay on M5 and 220 ps on
       M3, and the band sits on the partition's clock pin.
     - moderate
     - Three blocks of ``BUFx12f`` repeaters at 28%, 50% and 74% of the
       height, clear of the clock pin, with ``BUFx8`` port buffers, and no
       run over 120 um at placement. Their area is counted in the outline,
       and the partition gives a feedthrough 420 ps. The global route
       detours the feedthroughs around the tag SRAMs, and the detailed
       route follows it, so runs over 120 um remain (415 runs, up to
       194.9 um, at the global route of run bank-20). These runs are an
       open item.
     - The feedthrough report (``make ft-report-bank``, with
       ``BANK_FT_ROUTE=1`` on the global route): the longest run between
       two stops, the worst slew on a feedthrough pin and the delay from pin
       to pin at SS.
   * - R25
     - The first die-area goals (20,150 um2 for the partition and
       109,200 um2 for the top) leave less than one row of margin above
       the outline.
     - moderate
     - Goals of 20,500 and 111,500 um2. The outline is derived again after
       the rework, with the feedthrough buffers counted: 51.96 x 394.2 um
       (20,482.6 um2), die 121.696 x 908.55 um once the outer strips widened
       to 3.888 um (110,567 um2).
     - The ``die_area_um2`` goal of ``signoff run`` at each level, and the
       project's own utilization figure (``make check-floorplan-bank``).
   * - R26
     - Under the kit's stock tracks, which start M3 and M5 a quarter pitch
       in, no width or origin puts a mirrored copy's edge pins on the top's
       tracks, because the conditions modulo 0.036 and 0.048 um contradict.
       Every hop of the west column, and of the east column at x 65.95 um,
       then starts and ends 2 to 12 nm off track, and the router reaches the
       454 pin pairs of each edge with off-track jogs in the 10 um channel.
     - moderate
     - Both levels keep the kit's tracks, and only M5 is lined up. The
       partition is 0.024 + 1,082 x 0.048 = 51.96 um wide, half an M5 pitch
       over a whole number of pitches, and every column origin lies on the
       0.048 um grid (outer strips of 3.888 um, a spine of about 9.96 um).
       Every pin of the south and north edges is on an M5 track, each north
       pin at the x of the south pin that it meets in the copy above, and no
       edge pin is on M3. A mirrored copy's M5 pins then land on the top's
       tracks. The Karaganda-L2C specification, section Feedthroughs, states
       the rule.
     - The pin-pair check (``make check-ft-pins-bank``), which refuses a
       north pin off its partner's x and a pair on two layers (``make
       test-check-ft-pins-bank``), and the top's detailed route.
   * - R27
     - The 180 um2 kept for the feedthrough repeaters puts the 20,142 um2
       outline at 54.9%. Held to 54% it needs 1,461 rows, 20,492.7 um2,
       which leaves 7.3 um2 under the 20,500 um2 goal for a repeater area
       that no run had measured.
     - moderate
     - The outline is 51.96 x 394.2 um (1,460 rows), 20,482.6 um2, derived
       from the routed cells and macros of run bank-17 at 54% with the port
       buffers and the three repeater blocks added. The ``die_area_um2``
       goal of 20,500 um2 stays in the sign-off command. The utilization of
       the routed partition on this outline is not yet measured. With the
       ``BUFx8`` port buffers and ``BUFx12f`` repeaters it is planned at
       about 55.2%.
     - Bank placement with the feedthroughs (``make place-bank``), the
       utilization of ``make check-floorplan-bank``, and the
       ``die_area_um2`` goal of ``signoff run`` on the partition.
   * - R28
     - Bank1's eight port-0 ack credits are held by hits while acks of
       banks 0, 2 and 3 wait at port 0, and a fill reaches an entry with a
       port-0 waiter. The specification said neither when the waiter is
       served nor which credit its ack takes, so a model written from it
       acknowledges the waiter without a credit, a ninth ack for an
       eight-entry queue section.
     - minor
     - None needed in the RTL, which serves waiters in a slot of their own
       and only against a credit. The specification (Miss handling, sections
       Rules, Waiter service and Acknowledgement credits) and the interface
       (Fill, Bank partition ports) now describe the service slot, its T1
       place after the fill and ahead of replays and new groups, and its
       credits.
     - Bench ``credit_waiter`` (in the ``review`` run): port 0's queue
       backed up from four banks, then the fill, at four fill times. The
       waiter is served four or more cycles after the fill command, ahead
       of every port-0 read of bank1 that waits for the same credit, and
       every request is acknowledged once. In ``make bench`` it waited 5 to
       7 cycles in all four rounds. Every bench run checks that no bank has
       more reads of a port commanded and unacknowledged than its eight
       credits. An RTL that serves waiters without a credit fails that
       check, and one that serves them behind the groups fails the order
       check.
   * - R29
     - The partition's pin budgets are set for the longer copy, so hold on
       the 906 short paths (the near copies' crossbar and ack pins, the far
       copies' next-level pins, 10 to 20 um each) would be repaired only in
       the top.
     - minor
     - None needed. The partition's minimum input and output delays are 0,
       which already is the shortest (near) copy, so hold at those pins is
       checked for the short copy.
     - Flat timing of the top at FF covers both copies (``make
       flat-timing``).
   * - R30
     - The row widths beside the macros do not add up to the outline:
       51.95 - 1 - 33.25 - 2 = 15.70 um beside the tags, not 16.7, and
       40.59 um beside the narrow macros, not 38.6.
     - minor
     - The specification (Floorplan, sections Partition and Taps) gives the
       widths that follow from the 51.96 um width, the 1 um gap and the
       2 um halo: 15.71 um beside the tags and 40.60 um beside the narrow
       macros.
     - The floorplan check's macro keep-out item (``make
       check-floorplan-bank``), which holds the 2 um halo that the widths
       assume.
   * - R31
     - The mid-height repeater band was to stand beside the spine edge and
       clear of the clock pin, but the pin sits at the middle of that edge,
       so a band there is on it.
     - minor
     - The mid-height repeater row is kept clear of the clock pin. Each
       block spans only the x range of its feedthroughs, at least 17.7 um
       from the inner edge in run bank-19, and a block that would come near
       the clock, reset and scan pins moves below them. The specification
       (Feedthroughs) gives the rule.
     - Bank placement (``make place-bank``), whose repeater step reports
       each block's rows and x range.
   * - R32
     - The specification rejected top wires over a partition because an
       unrepeated 360 um M7 run takes most of a cycle. With the platform's
       M7 RC it is 4.51 kOhm and 52.9 fF, an RC of 239 ps (Elmore 119 ps),
       a quarter of the cycle.
     - minor
     - The specification (Layers and channels) keeps the spine's tracks,
       the missing repeaters and the M7 via stacks as the reasons, with the
       slack and slew misses that run top-16 showed on such wires.
     - None needed beyond the corrected derivation.
   * - R33
     - The specification let a spare latency cycle hold a register stage on
       the far banks' lanes without another change. A far bank's read hit
       would then reach its array port at E10, against the nine cycles that
       the interface states for every bank and the testbench asserts, and a
       matching ack stage brings the ack loop to eight cycles with no spare
       credit.
     - minor
     - The specification (Lookup latency) says what such a stage changes:
       the interface latency, the bench assertion, the input-queue loop and
       the ack credit margin.
     - The bench's idle-latency assertion (``smoke``), which such a stage
       fails.
   * - R34
     - The integration notes put the data-array port registers in a 2 um
       strip, against outer strips of up to 4 um.
     - minor
     - The integration notes (Connecting the ports) say up to 4 um.
     - None needed.
   * - R35
     - The clock plan names no tap for the spine's 13 spare groups (52
       flops) and 32 lockup latches. A spine group at y 280 um is about
       200 um from both the south and the middle-channel taps, so its
       latency is not that of a tree as deep as the partition's.
     - minor
     - Spine spare flops and lockup latches hang from the nearest region
       tap, and the trunk stays unbranched below the middle channel.
     - The top clock tree run on the feedthrough floorplan and its record,
       with the latency of every spine flop and latch against the partition
       pin latency.
   * - R36
     - The interface described the base alone. It gave CTRL bit 1 as
       reserved, so a bench written from it expects 0x1 after a write of all
       ones and fails on the respin (0x3). A read on port 0 and an atomic on
       port 1 to one line in one cycle with CTRL = 0x3 make one group by the
       interface, but two in the respin, where ``atomic_join`` is 0, so
       GROUP_COUNT rises by 2. A write to unfilled beat 1 two cycles behind
       the fill slot of beat 0 in T3 folds and is acknowledged by the
       interface, but waits in the respin until the entry retires.
     - serious
     - The interface has a section Respin: CTRL bit 1 ATOMIC_ALONE, when a
       CTRL write acts, the join rule with the bit set, the merge rule once
       a fill has started and the cases it changes, the respin's latency and
       its cases whose order is free. The base's text stays, with a pointer
       at each case that the respin changes.
     - The respin bench and the directed checks of R37, R38 and R40, whose
       expectations follow that section.
   * - R37
     - The respin bench patch only changed the CTRL read-back to 0x3 and
       then cleared bit 1, so every traffic test ran with CTRL = 0x1, and
       the reference model's group rule had no ATOMIC_ALONE input. A
       coalescer without ``~atomic_alone`` in ``atomic_join`` passed all 12
       runs of that bench.
     - serious
     - The bench patch gives ``form_groups`` and ``count_groups`` an
       ``atomic_alone`` input and repeats shapes 5 to 12 of the same-cycle
       patterns with CTRL = 0x3 (patterns 48 to 63). It sweeps a CTRL write
       of 0x3 over a read and an atomic offered 8 cycles before to 8 after
       it and requires the cut of the COALESCE sweep, and it makes the
       revision check of R43.
     - ``make eco-bench-respin BUILD=build/h19``: 12 of 12 runs pass, and
       sign-off's bench check of the respin configuration passes. With the
       bench patch on the base, pattern 50 (read, atomic, read and write to
       beats 6, 6, 7, 6) counts 2 groups against 3. The coalescer above
       fails pattern 50 and the sweep (0 rounds against 9), and the directed
       check ``port_atomic_alone_test`` of the respin's sign-off fails on it
       and on the base.
   * - R38
     - No test covered the partition change. The bench's merge test holds
       every fill until its merges are done, so every merge lands before the
       fill starts and the test passes on both revisions, and a respin with
       ``merge_allowed = 1`` would pass it.
     - serious
     - None needed in the RTL. ``bank_fill_no_merge_test`` already drives
       the new-sector case: beat 0 of a missed line is filled, then a read
       of sector 2 from port 1 must send no miss and get no acknowledgement
       for 80 cycles, and after beat 1 it replays as a sector miss of its
       own. ``bank_fill_no_merge_write_test`` adds a write to the unfilled
       beat 1 and a read of the filled beat 0 from port 2, which must wait
       80 cycles. After beat 1 the fill command carries the raw fill data,
       the write is performed by an access of its own and the read follows.
     - ``make eco-test eco-test-unpatched BUILD=build/h19``: both checks
       pass on the patched RTL, and the base fails them at cycle 128 (the
       sector miss sent) and at cycle 99 (the write folded and
       acknowledged). ``make respin-test-bank`` runs the first on the routed
       respin and base netlists. The second has run on the RTL only.
   * - R39
     - The respin's wait ends only at retirement, which needs
       ``evict_done``. A miss to M takes a way whose line V is dirty. M's
       sector is filled and its read served, but the entry stays active
       until V's write-back is accepted, with no bound that the block sets.
       Every request to M waits meanwhile, where the base performs it as a
       filled-beat access. Each waiting group takes a slot, and with five
       slots held the input queue stops for every line of the bank. Neither
       the specification nor the interface said until when.
     - serious
     - The specification (Respin hooks) decides that the wait lasts until
       the entry retires, the victim's write-back and every waiter's service
       included, and the interface (Respin) and the integration notes
       (Telling the revisions apart) give the consequence. Ending the wait
       once the beats are written and the waiters served needs about 12 more
       gates in the RTL patch and a new respin, so the bank-wide hold stands
       in the respin as a serious limit.
     - ``bank_fill_no_merge_victim_test`` (``make eco-test
       BUILD=build/h19``): with every way of the set dirty and the
       write-back held for 200 cycles after the fill, six reads of the
       refilled line are acknowledged 199 to 209 cycles after they are sent,
       7 cycles after ``evict_done``, and a read of another set behind them
       waits 194 cycles. The base performs the reads while the write-back
       is still pending and fails the check.
   * - R40
     - The specification started the fill when its first beat is written,
       but the patch cuts at T3. With the fill slot in T3 at c and a request
       in T3 at c+1 the request waits, although the fill command is still in
       T4. The interface related a fill beat to no request and did not call
       the outcome free, so no bench could predict it near the boundary.
     - minor
     - The specification (Miss-status entry, Respin hooks) says that a
       request waits when its T3 follows the T3 of its entry's first fill
       beat. The interface (Respin, section Cases whose order is free in the
       respin) leaves the outcome free for a request accepted before that
       beat is taken, gives the boundary of an idle block, and says that a
       request accepted in that cycle or later waits.
     - ``bank_fill_no_merge_offset_test`` (``make eco-test
       BUILD=build/h19``) offers a write to the open beat from 6 cycles
       before to 2 after the first fill beat on an idle top. It merges up to
       4 cycles before and waits from 3 before, as the interface states.
       The base merges at every offset and fails it.
   * - R41
     - Respin hooks named the OR of ``filled`` as the fill-started state.
       A sector miss sets ``filled`` to the kept beats at allocation, while
       the RTL's ``fill_started`` stays 0 until a fill slot. A write to kept
       beat 0 before any fill beat then waits by the specification and is
       performed by the RTL, so a change built from the table would not
       equal the patch.
     - minor
     - The entry table gains ``fill_started`` (set by the first fill slot,
       cleared at allocation). Respin hooks names it and says that kept
       sectors do not start the fill.
     - ``bank_fill_no_merge_write_test``: after a sector miss a write to
       kept beat 0 is performed before any fill beat, and a write to kept
       beat 1 after the first fill beat waits until the entry retires. A
       copy of the patch that takes the OR of ``filled`` failed it at the
       first of these writes. Sign-off's ``equiv`` and ``rtl`` prove the
       partition's respin against the patch.
   * - R42
     - With ATOMIC_ALONE set, a read on port 0 and an atomic on port 1 to
       line L in cycle 1, and no crossbar credit for L's bank in cycle 1.
       Group {0} is formed and not chosen, port 1 is marked and port 0 is
       not, so port 1's atomic leads alone in cycle 2, can be sent first,
       and the read returns its data. The interface presented the pair as
       one group performed in port order.
     - minor
     - The interface (Respin) says that with the bit set the atomic and the
       heads offered with it form separate groups whose order is the
       crossbar's, and lists the case as free.
     - Missing: a bench case with the bank's crossbar credits spent in
       cycle 1 that accepts either read value only with the bit set.
   * - R43
     - The revision check wrote 1 to CTRL bit 1 and read it back. Software
       that writes 0x0000_0002 clears COALESCE on both revisions, so every
       group then has one member, and leaves ATOMIC_ALONE set on the
       respin.
     - minor
     - The specification (Respin hooks), the interface (Respin) and the
       integration notes read CTRL, write the value with bit 1 set, read it
       back and write the first value again.
     - The respin bench's ``ahb`` run makes that check and expects 0x3,
       then 0x1, and one group of a read and an atomic to one line
       afterwards.
   * - R44
     - The base interface said only that CTRL bit 1 reads 0. The base bench
       writes 0xffff_ffff to CTRL, and software that does the same, which
       is legal on the base, turns ATOMIC_ALONE on when it runs on the
       respin and changes its grouping and GROUP_COUNT.
     - minor
     - The interface (Registers) says to write 0 to reserved bits and what
       an all-ones write does on the respin.
     - None needed beyond the text. Pattern 50 of the respin bench shows
       the change in GROUP_COUNT.
   * - R45
     - The respin lengthens same-line latency. With beats 0 and 1 in T3 at
       c and c+1 and a read of beat 0 in T3 at c+2, the base issues the read
       at c+3. The respin makes it wait, retires the entry at the end of
       c+5, replays the read in T1 at c+7 and issues it at c+10, seven
       cycles later at least. A stream of one group a cycle to the line
       fills five slots in that window and stops the bank. The integration
       notes said nothing of it.
     - minor
     - The interface (Respin, section Latency in the respin) and the
       integration notes (Telling the revisions apart) give the added
       latency, its dependence on ``evict_done`` and acknowledgement
       credits, the cost of same-line streams during a fill, the unchanged
       credits and the coalescer cycle that ATOMIC_ALONE adds.
     - ``bank_fill_no_merge_write_test`` and
       ``bank_fill_no_merge_victim_test`` give the figures in the notes.
       Missing: a same-line storm on a missing line that reports requests
       per cycle on both revisions.
   * - R46
     - Line L resident, CTRL at 0x3. Port 0 streams reads of L, port 1
       streams atomics to L and port 2 offers one write to L. Port 1's
       atomic cannot join port 0's group and is marked. In the next cycle
       it leads, and port 0's new read, left below the leader, is marked
       too, so ports 0 and 1 lead in turn and port 2 is never the lowest
       marked head. The write waits 211 cycles, until the atomics end,
       against 12 with CTRL at 0x1. The base does the same with writes to
       beats 0 and 1 streaming on ports 0 and 1, and with reads on ports 0
       and 1 at CTRL.COALESCE 0. The interface promised that a marked head
       waits for at most one group of each lower marked port, the promise
       that R20 rests on.
     - major
     - A head is marked only when a group led by a lower-numbered port to
       its line leaves it out, or when it leads a group that the crossbar
       does not take. A head left below a higher leader stays unmarked, so
       two lower streams cannot lead in turn, and each other port leads at
       most one group of the line ahead of a head. The interface (Groups in
       the coalescer) gives the bound, and the reference model marks the
       same way. Closed.
     - ``make eco-test-wait`` (``port_atomic_alone_wait_test``), cases 1 to
       3, on both revisions, and the bench's ``wait_streams`` run (two and
       three streams, reads with CTRL.COALESCE at 0, CTRL at 0x3).
   * - R47
     - Line L resident in one sector, CTRL at 0x3. Port 0 streams reads of
       another sector, so the bank replays them and often has no crossbar
       credit. A lone atomic on port 1 leads only in cycles without a
       credit, and port 0's new head, marked below it, takes each credit
       that returns. The atomic is acknowledged 788 cycles after
       acceptance, against 60 with CTRL at 0x1. R20's own case, atomics on
       port 0 and a write on port 1, waits the same way under
       back-pressure on both revisions.
     - major
     - The change of R46. A leader without a crossbar credit keeps its
       mark and the lead, so a head below it cannot take each credit that
       returns. Closed.
     - ``make eco-test-wait``, cases 4 and 5, on both revisions, and the
       bench's ``wait_stream`` run (one stream under back-pressure, on
       either side of the waiting head). The ``merge`` run never backs the
       bank up, which is why it passed.
   * - R48
     - The interface said that an atomic left out of a group under
       ATOMIC_ALONE leads the next group for its line. With a write on port
       0, a read on port 1 and then a read on port 0 beside an atomic on
       port 2, the groups are {W0}, {R1}, {R0}, {A2}, because the lower
       read is marked in the same cycle and leads first.
     - minor
     - The interface (ATOMIC_ALONE) says that the atomic leads after any
       lower-numbered head of its line marked in the same cycle. Under the
       mark rule of R46 port 0's second read is not marked, and the groups
       are {W0}, {R1}, {A2}, {R0}.
     - None needed beyond the text. The order is free under the respin's
       rules, and GROUP_COUNT is the same either way.

