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
layout, the row names the run or check that shows it.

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
