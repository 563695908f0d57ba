Karaganda-L2C interface
=======================

Karaganda-L2C is the memory-side coalescing port of one GPU L2 slice. You
connect four network request ports, four network acknowledgement ports, one
AHB-Lite register port, four data-array command ports and four next-level
ports to the top level ``l2c_port``. This page gives every port and register
of the top level and of the bank partition ``l2c_bank``, and the outcome of
every case in which requests meet on one address or resource.

Every port is synchronous to ``clk`` and sampled on its rising edge. All
widths are in bits. A transfer happens in a cycle in which its valid is high
(and its ready, where the port has one) at the rising edge.

Addresses and opcodes
---------------------

A request address is 40 bits at byte granularity. A request carries bits
[39:4], so it names one 16-byte beat. The fields below are used throughout.

===========  ================  ==========================================
field        address bits      header bits
===========  ================  ==========================================
beat         [6:4]             [2:0], the 16-byte beat in the line
sector       [6:5]             [2:1], the 32-byte sector in the line
line         [39:7]            [35:3], one 128-byte line
bank         [8:7] ^ [10:9]    [4:3] ^ [6:5]
set          [14:9]            [10:5]
tag          [39:15]           [35:11]
===========  ================  ==========================================

Within one bank the tag and set name a line exactly, because the bank number
fixes address bits [8:7] once bits [10:9] are known.

The request header is 48 bits: opcode [47:44], source [43:36] and address
bits [39:4] in header bits [35:0].

======  ========  ==========================================================
opcode  name      effect
======  ========  ==========================================================
0       read      returns the addressed beat to the requester
1       write     writes the bytes whose byte enables are set
2       atomic    swap: returns the old beat and writes the enabled bytes,
                  as one indivisible access
3-15    reserved  treated as a read
======  ========  ==========================================================

Reads return data through the data array's own path, so read data does not
appear at these ports. The data-array command tells the array where to send
it. Byte enables and data of a read are ignored.

Top level ports
---------------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================
port            dir  width  description
==============  ===  =====  ===================================================
clk             in   1      fabric clock, 1.0 GHz, also the AHB-Lite HCLK
rst_n           in   1      synchronous reset, active low
scan_en         in   1      scan shift enable, 0 in functional mode
scan_in         in   8      scan chain inputs
scan_out        out  8      scan chain outputs
==============  ===  =====  ===================================================

Network request ports (``net0_req_`` to ``net3_req_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ===============================================
port                dir  width  description
==================  ===  =====  ===============================================
netN_req_valid      in   1      request valid
netN_req_ready      out  1      request ready
netN_req_header     in   48     opcode, source and address
netN_req_data       in   128    write beat, byte 0 in bits [7:0]
netN_req_be         in   16     byte enables, bit i for byte i
netN_req_credit     out  1      returns one credit to the sender
==================  ===  =====  ===============================================

A sender holds credits, 64 at most, one for each entry of the port's ingress
FIFO. It may raise ``netN_req_valid`` only while it holds a credit, and it
spends one credit on each transfer. A transfer happens when valid and ready
are both high. ``netN_req_ready`` is low during reset and during the set walk
that follows it, and high afterwards unless the FIFO is full, which a sender
that keeps to its credits never sees. The sender holds no credits after reset.
When the walk has ended the block pulses ``netN_req_credit`` in 64 consecutive
cycles to grant the initial credits, and afterwards pulses it once for each
FIFO entry that is freed, at most once a cycle. A credit may be spent in the
cycle after the pulse that grants it.

A sender must not reuse a source value on a port while an earlier request
with that source on that port is not acknowledged.

Network acknowledgement ports (``net0_ack_`` to ``net3_ack_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ===============================================
port                dir  width  description
==================  ===  =====  ===============================================
netN_ack_valid      out  1      acknowledgement valid, one cycle
netN_ack_source     out  8      source of the acknowledged request
==================  ===  =====  ===============================================

Every accepted request is acknowledged exactly once on the port that accepted
it. The acknowledgement has no ready: the sender must take one in every cycle.
A request is acknowledged once it is performed, which is when its data-array
command is issued, or, for a write folded into a miss-status entry's line
buffer, when it is folded. A read that waited in a miss-status entry is
acknowledged when the access command that serves it after the fill is issued.
Acknowledgements of one port can return out of request order. A port takes at
most one acknowledgement a cycle. When acknowledgements from several banks
wait for one port, the port takes them round robin over the banks, beginning
with the bank after the one it took last, which it remembers through idle
cycles.

AHB-Lite register port (``ahb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ===================================================
port            dir  width  description
==============  ===  =====  ===================================================
ahb_hsel        in   1      slave select
ahb_haddr       in   8      byte address, bits [1:0] ignored
ahb_htrans      in   2      transfer type, NONSEQ or SEQ start an access
ahb_hwrite      in   1      write
ahb_hsize       in   3      transfer size, only 2 (32 bits) writes a register
ahb_hwdata      in   32     write data, in the data phase
ahb_hready      in   1      previous transfer complete
ahb_hrdata      out  32     read data
ahb_hreadyout   out  1      slave ready
ahb_hresp       out  1      always 0 (OKAY)
==============  ===  =====  ===================================================

The slave has no error response. An address phase is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. ``ahb_hreadyout`` is high
while the registers are in reset, on L2 to H1, and the first address phase
after a reset is the one sampled on H1, the first that a master reset with
``rst_n`` can drive (see `Reset and the set walk`_). A data phase that starts before the set walk has ended is held
with ``ahb_hreadyout`` low until the walk ends, and then completes. A held
read returns the register as it stands when its data phase completes (STATUS
then reads 1). Otherwise every access completes with no wait state. A write
with a size other than 32 bits is completed and ignored. Reads of any size
return the whole register.

Data-array ports (``array0_`` to ``array3_``, one for each bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  =====  ===========================================
port                    dir  width  description
======================  ===  =====  ===========================================
arrayB_cmd_valid        out  1      command valid
arrayB_cmd_opcode       out  2      0 access, 1 fill, 2 evict
arrayB_cmd_set          out  6      set
arrayB_cmd_way          out  4      way
arrayB_cmd_beat         out  3      beat written by an access or a fill
arrayB_cmd_write        out  1      the access writes ``cmd_data``
arrayB_cmd_data         out  128    write data
arrayB_cmd_be           out  16     byte enables of the write
arrayB_cmd_dest_valid   out  4      read destinations, bit p for port p
arrayB_cmd_dest_source  out  32     source for port p in bits [8p+7:8p]
arrayB_cmd_dest_beat    out  12     beat for port p in bits [3p+2:3p]
arrayB_cmd_tag          out  25     tag of the line an evict writes back
arrayB_cmd_sectors      out  4      dirty sectors an evict writes back
arrayB_cmd_credit       in   1      returns one command credit
arrayB_evict_done       in   1      the oldest evict's write-back is accepted
======================  ===  =====  ===========================================

The block holds twelve command credits for each array after reset and spends
one on each command, so the array's command buffer holds twelve commands.
The array performs commands in the order it receives them and returns one
``arrayB_cmd_credit`` pulse for each command that it takes out of its buffer.
A bank issues one command a cycle when the credit of each command is high on
the fifth rising edge after the edge on which the array takes the command, or
earlier. With the credit on edge N after that edge, a bank issues at most
12 / (7 + N) commands a cycle.

- An access first reads, for each set bit p of ``dest_valid``, the beat
  ``dest_beat[p]`` of the line at (set, way) and returns it to port p with
  source ``dest_source[p]``. If ``cmd_write`` is set it then writes
  ``cmd_data`` to beat ``cmd_beat`` under ``cmd_be``. A read and a write in
  one access are one indivisible operation, which is how an atomic swap is
  performed.
- A fill writes the whole beat ``cmd_beat`` with ``cmd_data``. ``cmd_be`` is
  all ones.
- An evict writes back the sectors in ``cmd_sectors`` of the line at (set,
  way), whose tag is ``cmd_tag``, to the next level. The array answers each
  evict with one ``evict_done`` pulse, in evict order, once the next level has
  accepted the write-back.

Fields that a command does not use are driven to 0.

Next-level ports (``next0_`` to ``next3_``, one for each bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ============================================
port                   dir  width  description
=====================  ===  =====  ============================================
nextB_miss_valid       out  1      sector miss valid
nextB_miss_ready       in   1      next level takes the miss
nextB_miss_line        out  33     line address, address bits [39:7]
nextB_miss_sector      out  2      sector requested
nextB_miss_entry       out  4      miss-status entry, returned with the fill
nextB_fill_valid       in   1      fill beat valid
nextB_fill_ready       out  1      block takes the fill beat
nextB_fill_entry       in   4      entry of the miss being filled
nextB_fill_beat        in   3      beat in the line
nextB_fill_data        in   128    fill data
=====================  ===  =====  ============================================

A miss asks for one 32-byte sector. The next level answers it with the
sector's two beats, in either order, and may interleave beats of different
misses in any order. ``nextB_miss_valid`` and its fields hold until
``nextB_miss_ready``. ``nextB_fill_ready`` is low during reset and the set
walk. Dirty data never leaves through this port: the data array writes it
back on an evict command.

Bank partition ports
--------------------

``l2c_bank`` has the clock, reset and scan ports of the top level with the same
names. Its ``rst_n`` comes from the top level's reset pipeline. The data-array
and next-level ports are the top level's with the prefixes ``array_`` and
``next_``. The crossbar and acknowledgement ports below connect it to the top
level.

=====================  ===  =====  ============================================
port                   dir  width  description
=====================  ===  =====  ============================================
init_done              out  1      the set walk has ended
xbar_valid             in   1      one group from the crossbar
xbar_line              in   33     line address of the group
xbar_member_valid      in   4      member from port p in bit p
xbar_member_op         in   8      member opcode for port p in [2p+1:2p]:
                                   0 read, 1 write, 2 atomic
xbar_member_source     in   32     member source for port p in [8p+7:8p]
xbar_member_beat       in   12     member beat for port p in [3p+2:3p]
xbar_data              in   128    combined write data of the group
xbar_be                in   16     combined byte enables of the group
xbar_credit            out  1      returns one input queue credit
ack_valid              out  4      acknowledgement to port p in bit p
ack_source             out  32     source for port p in [8p+7:8p]
ack_credit             in   4      returns one acknowledgement credit of port p
=====================  ===  =====  ============================================

The top level holds eight input queue credits for each bank after the walk,
one for each entry of the bank's input queue. The bank holds eight
acknowledgement credits for each port after reset, which covers the credit
round trip, so one port can take an acknowledgement from one bank in every
cycle, and the top level returns one on ``ack_credit[p]`` for each
acknowledgement it takes off its queue for port p. The bank takes a credit for
every acknowledgement before it issues it, a waiting read's included, so at
most eight acknowledgements of one bank and port are ever on their way to the
port. Reserved opcodes reach the bank as reads.

Feedthroughs
~~~~~~~~~~~~

Each bank also carries two buses for the other bank of its column, from its
south edge to its north edge. The bank does not read them.

==============  ===  =====  ===================================================
port            dir  width  description
==============  ===  =====  ===================================================
ft_north_in     in   238    north-going bus, south edge
ft_north_out    out  238    north-going bus, north edge
ft_south_in     in   137    south-going bus, north edge
ft_south_out    out  137    south-going bus, south edge
==============  ===  =====  ===================================================

Each output equals its input in the same cycle, in every mode, with no
register between them. What a bus carries depends on the copy. In a near bank
(``u_bank0``, ``u_bank2``) the north-going bus carries the far bank's
crossbar group and ack credits and the south-going bus its acks, crossbar
credit and ``init_done``. In a far bank (``u_bank1``, ``u_bank3``) the
north-going bus carries the near bank's next-level miss and the south-going
bus its fill. Each field is a port of the carried bank, with its bit 0 at the
lowest bus bit. Inputs beyond a map are tied low at the top level, and the
outputs beside them are left open.

=========  ====================  =========  ====================
near copy, north-going           near copy, south-going
-------------------------------  -------------------------------
bits       field                 bits       field
=========  ====================  =========  ====================
[0]        xbar_valid            [3:0]      ack_valid
[33:1]     xbar_line             [35:4]     ack_source
[37:34]    xbar_member_valid     [36]       xbar_credit
[45:38]    xbar_member_op        [37]       init_done
[77:46]    xbar_member_source    [136:38]   tied low
[89:78]    xbar_member_beat
[217:90]   xbar_data
[233:218]  xbar_be
[237:234]  ack_credit
=========  ====================  =========  ====================

=========  ====================  =========  ====================
far copy, north-going            far copy, south-going
-------------------------------  -------------------------------
bits       field                 bits       field
=========  ====================  =========  ====================
[0]        next_miss_valid       [0]        next_fill_valid
[33:1]     next_miss_line        [4:1]      next_fill_entry
[35:34]    next_miss_sector      [7:5]      next_fill_beat
[39:36]    next_miss_entry       [135:8]    next_fill_data
[40]       next_fill_ready       [136]      next_miss_ready
[237:41]   tied low
=========  ====================  =========  ====================

A far bank's crossbar pins therefore see the top level's lane register in the
cycle after the crossbar grants the group, as a near bank's do, and its acks,
crossbar credit and ``init_done`` reach the top level's registers in the
cycle in which the bank drives them. A near bank's next-level pins meet the
register slice of its next-level port in the same way.

Registers
---------

All registers are 32 bits. Reads of an address not listed return 0, and writes
to it are ignored.

=======  ===========  ====  ===================================================
offset   name         type  description
=======  ===========  ====  ===================================================
0x00     CTRL         rw    bit 0 COALESCE (reset 1): cross-port coalescing on;
                            bit 1 reserved on the base and read as 0,
                            ATOMIC_ALONE in the respin (see `Respin`_);
                            bits [31:2] read 0
0x04     STATUS       ro    bit 0 READY: the set walk has ended
0x08     REQ_COUNT    rw    requests accepted on all ports
0x0C     GROUP_COUNT  rw    groups sent to the banks
0x10     ACK_COUNT    rw    acknowledgements returned on all ports
=======  ===========  ====  ===================================================

Write 0 to reserved bits. The base ignores a 1 written to CTRL bit 1, but
the respin takes it as ATOMIC_ALONE, so software that writes all ones to CTRL
groups differently on the respin. A write to CTRL takes effect from the cycle
after its data phase.

The counters wrap at 2^32. A write of any value clears a counter, and a count
in the same cycle as the clearing write is lost. A counter adds the number of
events in each cycle, so REQ_COUNT and ACK_COUNT can step by up to four.

A read returns the counter as it stands in the cycle before the edge that
ends its address phase, or 0 when a clearing write's data phase ends on that
edge. A request is counted on the second edge after the one that accepts it,
a group on the second edge after its crossbar grant, and an acknowledgement
on the edge after the sender takes it.

Request flow and latency
------------------------

A request passes through the port register, the ingress FIFO's output stage,
the coalescer, the crossbar and a lane register to its bank, which is reached
in the next cycle whether it is a near or a far bank. In the bank it passes
the input queue and the tag pipeline stages T1 (state read), T2 (tag
compare), T3 (miss-status compare and merge) and T4 (commands). A read that
hits in an idle slice, with coalescing on and credits available, drives its
data-array command at the array port nine cycles after the cycle in which it
was accepted. Hit or miss is decided seven cycles after acceptance. The last
two cycles are the T4 command register and the port register. In an idle
slice a line miss that needs no evict drives its first next-level miss nine
cycles after acceptance, like a hit's access command. In the respin, a
request that meets an entry whose fill has started takes longer (see
`Latency in the respin`_).

Groups in the coalescer
-----------------------

In each cycle the coalescer looks at the head request of every port. Heads to
one line form a group. A head is marked when a group led by a lower-numbered
port to its line leaves it out, or when it leads a group that the crossbar
does not take, and it keeps the mark until it is taken. The group is led by
the lowest-numbered marked head to the line, or by the lowest-numbered head
when none is marked. The heads of higher-numbered ports to that line join the
group in port order, up to the first one that cannot join. That head, every
later head to the line and every head of a lower port to the line wait for a
later cycle. A head joins under these rules:

- A read joins while the group holds no write or atomic.
- A write joins while the group holds no write or atomic, or holds only writes
  to the same beat. Writes to one beat combine bytewise, and where their byte
  enables overlap the higher port's byte wins.
- An atomic joins while the group holds no write or atomic. Nothing joins
  after an atomic. In the respin, CTRL.ATOMIC_ALONE can keep an atomic out
  of every group (see `ATOMIC_ALONE`_).

A write to CTRL takes effect from the cycle after its data phase. A group
that the crossbar has chosen by then is not changed, and one that still
waits for the crossbar is formed again under the new value. Heads that
enter the coalescer on the edge that ends the data phase are grouped under
the new value. With CTRL.COALESCE at 0 every group has one member, its
leader, and every other head to the line waits.
Members of a group are performed as if one at a time in port order, so every
read of a group returns data from before its writes.

The mark bounds the wait of a head that a group left out. Without it a
stream of atomics on port 0 to one line would lead every group for that line,
and a write to the line on port 1, which cannot join a group that holds an
atomic, would wait for as long as the stream lasts. With it the write leads
the group after the one that left it out, while the bank takes a group every
cycle.

Once a head is in place, the crossbar sends at most three groups of its line
ahead of the head's own group, at most one led by each other port, whatever
the other ports send to the line. A head left below a higher-numbered leader
is not marked, so lower ports that stream to the line cannot take the lead in
turn, and a leader that finds no crossbar credit keeps the lead until a
credit returns. Ahead of those groups the bank can hold one group in the lane
register, eight in the input queue, one in each of T1 to T4 and a command in
the array port register. A head's request therefore reaches its access
command behind at most 17 access commands of its bank that follow its
acceptance. Groups for other lines of the bank add to this, because the
crossbar chooses among them round robin.

The crossbar gives each bank at most one group a cycle, chosen round robin
over the leading ports of the groups for that bank, and only while it holds a
credit for the bank. A group that is not chosen waits with its heads.

Requests meeting in a bank
--------------------------

A bank takes one group a cycle and looks it up in T1 to T3. A line is
resident when a tag of its set matches with valid set and no active
miss-status entry holds that way for another line. In what follows a request
means one member of a group. Members of one group are handled together and in
port order. Requests of one port to one line take effect in the order in
which the port accepted them: each is performed after every earlier request
of that port to the same beat, while a read of a filled beat may be performed
ahead of an earlier read that waits for its own beat's fill.

Hit
  A request to a resident line with its sector valid and no active entry is
  performed on the data array by one access command. A write hit sets the
  sector's dirty bit.

Line miss
  A request to a line with no active entry that is not resident takes a free
  entry and a way that no active entry holds in its set, chosen by the
  replacement state among the remaining ways. The bank writes the new tag and
  clears the way's sector state. The tag write holds T1 for one cycle, because
  the tag memories have a single port. If the old line had dirty sectors it
  sends an evict command for them ahead of any fill of the way. It sends one
  next-level miss for each sector the group asks for at once. The entry keeps
  the old line's address until ``evict_done`` returns, so that requests to
  the old line wait for its write-back.

Sector miss
  A request to a resident line whose sector is not valid takes an entry on the
  same way, keeps the tag and the other sectors, sends no evict and asks only
  for the missing sectors. The kept sectors stay valid, and dirty where they
  were. While the entry is active, a request to a kept sector is performed
  on the data array like a request to a filled beat, and is never fetched
  again.

Merge
  A request to a line with an active entry merges into it. A write to a beat
  that is not yet filled folds its enabled bytes into the entry's line buffer
  and is acknowledged. A read of a beat that is not yet filled joins the
  entry's waiters. A request to a sector the entry has not asked for adds the
  sector and sends one more miss. A request to a beat that is already filled
  is performed on the data array, after that beat's fill command. In the
  respin an entry takes merges only until its fill has started (see
  `Requests after a fill has started`_).

Write behind a waiting read
  A write to a beat that has older waiting reads of that beat does not fold
  and is not performed. It waits in the wait buffer, and every later request
  to its line waits behind it, until those reads are served. This holds for a
  beat whose fill has been written but whose waiters are not yet served too.

Atomic
  An atomic is performed only as a hit, by one access command that returns
  the old beat and writes the new bytes. An atomic to a line with an active
  entry waits in the wait buffer. An atomic that misses allocates an entry,
  or adds its sector to the line's entry, as a read would but without a
  waiter, and waits in the wait buffer. A waiting atomic keeps its data and
  byte enables in its slot. It is never folded into a line buffer and never
  joins the waiters. It is performed once its line is resident with no
  active entry, so the fill and every older waiter of the line come first,
  and every later request to the line waits behind it.

Wait buffer
  A request that its entry cannot take (an entry holds one waiting read for
  each port, so a read waits here when its port's waiter is taken), a miss with no
  free entry, a request to the line of a victim whose write-back is still
  pending, and every later request to a line that already has a request in
  the wait buffer wait in the bank's eight-slot wait buffer. A slot holds one
  group, or the part of a group from its first member that waits onward,
  because every later member of the group is to the same line and waits
  too. Requests of one
  line leave it in arrival order, once what they wait for has ended, and
  enter T1 again. Requests to other lines go on past them. The input queue
  stops taking groups while fewer than four slots are free.

Fill
  A fill beat enters the pipeline at T3 as a slot of its own, so it is ordered
  against merges into its beat. At T4 it is combined with the line buffer
  under the byte enables of the beat's merged writes and written to the data
  array by a fill command. The beat's waiting reads, the read that took the
  entry among them, are then served by access commands, the first at least
  four cycles after the fill command. A command serves waiting reads of one
  entry only, with a destination for each, and each read is acknowledged when
  its command is issued. The bank serves a waiting read only while it holds an
  acknowledgement credit of the read's port. A read whose port has no credit
  waits in its entry without holding other requests back, and is served once a
  credit of its port returns.

Retire
  An entry retires when every beat it asked for is written, every waiter is
  served and no write-back is pending. From then on its sectors are resident.
  A sector is dirty if any write was folded into it or performed on it while
  the entry was active, so that a later evict writes it back.

Victim
  A tag match on a way that an active entry holds for another line is a miss,
  because that line is being replaced. A request to the line of a victim whose
  write-back is pending waits in the wait buffer until ``evict_done``.

Cases whose order is free
~~~~~~~~~~~~~~~~~~~~~~~~~

- The order in which banks process requests to different lines.
- The order of groups from different ports to one line in different cycles,
  which is the order in which the crossbar chooses them.
- The order of acknowledgements on one port, apart from the round robin
  among banks whose acknowledgements wait together.
- Which way a new miss takes among the free ways, and the order of next-level
  misses of different entries.

Reset and the set walk
----------------------

A reset is ``rst_n`` held low for at least five cycles. It must be applied on
the same edge to the network senders, the data arrays, the next level and the
AHB-Lite master, so that no transfer, credit or fill from before the reset is
seen after it. A request or fill in flight is lost.

The block registers ``rst_n`` beside its pin and passes it through four
register stages before it resets a flop, so it follows ``rst_n`` four cycles
late in both directions. Every flop of the top level and of the banks enters
and leaves reset on the same edge, but for the AHB-Lite registers, which are
reset from the first stage and so enter and leave reset three edges earlier.
Call L0 the first rising edge of ``clk``
that samples ``rst_n`` low and H0 the first that samples it high again, and
number the edges after each of them.

==============  ==============================================================
edges           block and outputs
==============  ==============================================================
L0              the block runs on. Its outputs may still carry transfers,
                credit pulses, acknowledgements, array commands, misses and
                ``nextB_fill_ready``, and ``ahb_hreadyout`` stays low in a
                held data phase
L1 to L3        the AHB-Lite registers are in reset, and ``ahb_hreadyout``
                is high from L2 on. The rest of the block runs on as on L0
L4 to H0        every flop is in reset. Valids, readies and credits are low,
                and ``ahb_hreadyout`` is high
H1 to H3        the AHB-Lite registers take address phases and hold each
                data phase with ``ahb_hreadyout`` low. The rest of the block
                is in reset
H4 on           the rest of the block samples its inputs again, and the set
                walk starts
==============  ==============================================================

The neighbours ignore the block's outputs only while they are in reset
themselves, so ``rst_n`` must be low on at least five edges (L0 to L4). The
outputs seen on L1 to L4 then fall in the neighbours' reset, and from L5 on
they are idle.

An AHB-Lite master reset with ``rst_n`` may start a transfer as soon as it
leaves reset: the block takes the address phase sampled on H1 or later and
holds its data phase until the walk ends. The network senders hold no
credits, and the data arrays and the next level have nothing outstanding, so
no neighbour needs a rule for the first cycles after a reset.

After the reset each bank walks its 64 sets once, one set a cycle, writing
every tag invalid, clearing sector state and loading the ages in a legal
order. During the reset and the walk no port accepts a transfer and no credit
is granted. When every bank has ended its walk, STATUS.READY rises, the
network credits are granted and ``netN_req_ready`` and ``nextB_fill_ready``
rise. The first request may be sent in the cycle after its first credit
pulse, and it is performed like any other. A data phase that started before
the walk ended is held until then, as the AHB-Lite section describes.

A reset in the middle of traffic loses every request in the block and every
request's acknowledgement, and returns the counters and CTRL to their reset
values.

Respin
------

The respin is a metal-only stepping of the block with two changes, one in
the top level and one in each bank. The sections above describe the base
and hold for the respin too, except where this section says otherwise. The
ports, the credits and their counts are the same in both revisions.

ATOMIC_ALONE
~~~~~~~~~~~~

The respin gives CTRL bit 1 a function.

=====  ============  =====  ======  ==========================================
bit    name          reset  access  function
=====  ============  =====  ======  ==========================================
1      ATOMIC_ALONE  0      rw      an atomic joins no group led by another
                                    head
=====  ============  =====  ======  ==========================================

A write of the bit takes effect from the cycle after its data phase, like one
of COALESCE. While the bit is set, an atomic does not join the group of a
lower port's head. The group closes before it, and the atomic and every later
head to its line wait and are marked. The atomic then leads a later group for
its line, after any lower-numbered head of the line that was marked in the
same cycle, and nothing joins after it. With COALESCE at 0 the bit has no
effect, because every group already has one member.

For example, a read, an atomic, a read and a write to beats 6, 6, 7 and 6 of
one line, offered on ports 0 to 3 in one cycle, form two groups with the bit
clear ({0, 1}, then {2, 3}) and three with it set ({0}, then {1}, then
{2, 3}). GROUP_COUNT rises by 2 and by 3.

With the bit set, a read and an atomic to one line offered in one cycle are
two groups, and their order is the crossbar's, as for groups from different
ports in different cycles. With the bit clear the two form one group, and the
read always returns the data from before the atomic.

Software tells the revisions apart by reading CTRL, writing the value read
with bit 1 set, reading CTRL again and writing the first value back. The
second read has bit 1 set on the respin and clear on the base, and CTRL ends
as it was on both.

Requests after a fill has started
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the respin an entry takes no merge once its fill has started, which is
when its first fill beat has passed T3. A request to the line that reaches
T3 after that beat waits in the wait buffer, and every later request to the
line waits behind it, until the entry retires. It then enters T1 again and is
handled as a new request, as a hit or as a sector miss. A request that
reaches T3 before the first fill beat merges as in the base. Beats kept by a
sector miss do not start the fill, so until the first fill beat a request to
a kept sector is performed on the data array in both revisions.

The table gives the cases of `Requests meeting in a bank`_ that change for a
request that reaches T3 after its entry's first fill beat.

=============================  ==================================  ===================================
case                           base                                respin
=============================  ==================================  ===================================
write to a beat not yet        folded into the line buffer and     waits, is performed by an access
filled                         acknowledged, and the beat's fill   command of its own after the entry
                               command carries its bytes           retires and acknowledged then, and
                                                                   the fill command carries the fill
                                                                   data alone
read of a beat not yet filled  joins the entry's waiters           waits, and is performed as a hit
                                                                   after the entry retires
request to a filled beat or a  performed on the data array after   waits, and is performed as a hit
kept sector                    the beat's fill command             after the entry retires
request to a sector that the   adds the sector, and one more miss  waits, and after the entry retires
entry did not ask for          goes out                            takes a new entry as a sector miss
                                                                   and sends its own miss
write behind a waiting read    waits until those reads are served  waits until the entry retires,
                                                                   which is later
=============================  ==================================  ===================================

Atomics, fills, victims and the wait buffer work as in the base, apart from
what the table changes.

The wait ends only when the entry retires. It therefore lasts until every
requested beat is written, every waiter is served (a waiter of a port that
has no acknowledgement credit included) and the victim's write-back is
accepted (``evict_done``). The block sets no bound on the write-back, so a
line that has just replaced a dirty line holds its requests for as long as
the data array and the next level take. Each waiting group holds a slot of
the wait buffer, and the input queue stops while fewer than four slots are
free, so five groups waiting for one line stop the bank for every line.

Latency in the respin
~~~~~~~~~~~~~~~~~~~~~

A request that meets no started fill has the base's latency. One that meets
a started fill takes longer. Take both beats of a sector in T3 in cycles c
and c+1 and a read of a filled beat in T3 in c+2. The base issues the read's
command in c+3. The respin makes the read wait, retires the entry at the end
of c+5, replays the read in T1 in c+7 and issues its command in c+10, seven
cycles later. Beats that arrive apart, several sectors, a pending write-back
and a waiter without a credit add to this. While ATOMIC_ALONE is set, an
atomic that would have joined a read's group takes at least one more cycle in
the coalescer.

Cases whose order is free in the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Whether a request merges or waits when it is accepted before its entry's
  first fill beat is taken on ``nextB_fill``. The outcome follows the order
  in which the two reach T3, which a stall on either path can change. In an
  idle block a request accepted four or more cycles before that beat merges,
  and one accepted three cycles before it or later waits (the respin's
  directed check ``bank_fill_no_merge_offset_test``). A request accepted
  in the cycle in which the beat is taken, or later, always waits.
- With ATOMIC_ALONE set, the order of an atomic and the heads to its line
  offered with it.
