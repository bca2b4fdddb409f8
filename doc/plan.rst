Mallet-CSB design plan
======================

Mallet-CSB keeps a signed depth counter for each of the 4,096 egress queues of
a four-pipe switch, turns each depth into a 3-bit congestion level and
broadcasts the level changes to the four ingress pipes. It is built in ASAP7
for a core clock of 1.2 GHz (833 ps) from release 1.4, and of 1.0625 GHz (941
ps) up to release 1.3 (see `1.2 GHz grade (release 1.4)`_). The ports,
formats, registers and resets are specified in *Mallet-CSB interface*, and
this plan does not repeat them.

Levels
------

The block is one top level with five partitions. The bank partition is hardened
once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 14 18 48 10 10

   * - Level
     - Instances
     - Contents
     - Cells
     - Macros
   * - ``mallet_csb``
     - top
     - port registers, link buffers and crossbar channels, change and flit
       pipelines, ring station 0
     - 26,381
     - none
   * - ``csb_bank``
     - ``u_bank0`` to ``u_bank3``
     - input queues, lane arbiters, four lanes, threshold profiles, change
       queues, ring station
     - 21,755 each
     - 4 ``csb_sram_128x64``
   * - ``csb_bcast``
     - ``u_bcast``
     - change buffers, level mirror, scanner, packer, framer, ring station
     - 9,062
     - 4 ``csb_sram_64x64``

The cell counts are those of the release 1.0 synthesis, without macros and
partitions. The total is 122,463 cells and 20 macros. The estimates that these
counts replace are compared with them in `Sizes`_.

The number of threshold profiles (``PROFILES``, 8 planned, 4 to 16 accepted)
moves the size of the bank most and has no effect on throughput. It is set at
the first synthesis to bring the bank nearest its estimate of 21,000 cells.
With the synthesis of this flow the bank has 21,759 cells with its four macros
at 4 profiles, 21,884 at 5, 22,982 at 6 and 24,219 at 8, so this build uses 4.
Memories, clock gates and synchronizers are reached only through the wrappers
``csb_sram_128x64``, ``csb_sram_64x64``, ``csb_clock_gate`` and ``csb_sync``.

Sizes
^^^^^

The sizes first planned were estimates made before the RTL was written. The
table sets them beside the figures of release 1.0. Synthesized cells come from
the release 1.0 synthesis, which the size check of sign-off takes. Placed cells
come from the routed layouts of the release 1.0 sign-off and add the buffers of
timing repair and the clock trees. Neither figure counts macros, partitions,
tap cells or fill. No level was padded or cut toward its estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 46

   * - Level
     - Estimate
     - Synthesized (release 1.0 synthesis)
     - Placed (release 1.0 sign-off)
     - Cause of the difference
   * - ``mallet_csb``
     - 11,000
     - 26,381
     - 32,448
     - the 20 channel queues and their lane credit counters
   * - ``csb_bank``
     - 21,000
     - 21,755
     - 24,320
     - ``PROFILES`` set to 4, the count nearest the estimate
   * - ``csb_bcast``
     - 19,000
     - 9,062
     - 10,501
     - one record in each flit
   * - all levels, the bank four times
     - 114,000
     - 122,463
     - 140,229
     -

Most of the top is its 20 ``csb_top_channel`` instances. The four queues of an
enqueue link share the 8 credits of the link, but any one of them may hold all
8 events, so every queue has 8 entries. The top therefore keeps 160 entries of
22 bits (queue and delta) in flip-flops, although the eight links hold at most
64 events. Entries leave out of order, from the oldest entry whose lane has a
credit. They stay in fixed slots, so a slot loads only when an event is stored
in it, and 28 age bits (one for each pair of slots) find the oldest. Each
channel also counts the credits of the four lanes of its bank.

========================================================= ===========
Registers of one channel                                  Flip-flops
========================================================= ===========
slots, 8 x (10 + 12) bits                                 176
slot valid bits                                           8
age bits, one for each pair of slots                      28
channel register (valid, queue, delta) and freed pulse    24
lane credit counters (4 x 3 bits) and credit return       16
**total**                                                 **252**
========================================================= ===========

The 20 channels hold 5,040 of the top's 6,592 flip-flops. The release 1.0 RTL,
whose channels still shifted their entries, was also synthesized with every
module kept apart, to count the cells of each. The top then has 27,360 cells. A
channel takes 1,119 to 1,147 of them, and the 20 take 22,654. The rest of the
top (the eight link port registers with their credit and drop counters, the
seven flit stages, the change registers, ring station 0 and its registers)
takes about 4,700 cells.

The broadcaster was estimated for flits that carry a list of records, as the
flit format allows. A flit carries one record (see `Records and flits`_), so
the packer compacts the levels of one group, 48 bits, in a shift network of
four stages, and the framer puts that record at a fixed place. With its
modules kept apart, the broadcaster has 9,103 cells: the scanner 2,361, the
four change inputs 1,908, the packer 1,477 (465 flip-flops), the four mirror
ports 1,172, the ring station 961, the registers 448, the framer 400 and the
CRC 306.

Refresh pacing adds the 8-bit gap register, four 8-bit slot counts, four
refresh-allowed bits and bits 31 to 1 of the ring station's write data, which
release 1.0 did not keep, to the broadcaster: 75 flip-flops. Release 1.1
synthesizes the broadcaster to 9,357 cells (295 more), and its ECO adds 451
cells to the routed layout (run 9). The figures above are those of release
1.0.

The clock gating of release 1.2 (see `Clock gating`_) rebuilt three structures,
which added 80 flip-flops to the bank (the pointers of its input queues), 4 to
the broadcaster (the read bits of the packer stages) and 560 to the top (the
age bits of the channels). The RTL now holds 5,042 flip-flops in the bank,
2,563 in the broadcaster and 6,592 at the top.

The size check of sign-off holds the synthesized cells of each level to 1.5
times the cell count locked in its configuration, which gives at most 33,000
for the top, 63,000 for the bank and 57,000 for the broadcaster.

Event path
----------

Each pipe has an enqueue link and a dequeue link. Its port registers sit in the
port strip on the edge of that pipe. An enqueue link buffer holds four queues,
one for each destination bank, with 8 entries each. The four share the 8
credits of the link, so together they hold at most 8 events. A dequeue link has
a single 8-entry queue toward the bank of its pipe. A queue, the crossbar
channel register behind it and the lane credit counters of that channel form
one ``csb_top_channel``. Its 20 instances (16 for enqueues, 4 for dequeues) are
placed beside the pins of their banks. A channel register is loaded from the
oldest entry of its queue whose lane in that bank has a credit, or from the port
register when no entry can leave and no older entry waits for the same lane.
Entries of one lane leave in order, so events to one queue keep their order,
while a lane that has run out of credits holds back no event of another lane.
A plain FIFO here cost the dequeue links 1.6% of their events in the workload
run, because one dequeue link spreads over all four lanes of its bank.

The 8 entries of a channel are fixed slots, and an event stays in the slot in
which it was stored until it leaves. A stored event takes the lowest slot that
was free before the cycle. The link holds at most 8 events, its port register
included, so such a slot always exists while ``push_valid`` is set. Each pair
of slots has an age bit, rewritten whenever either slot of the pair is written,
that records which of the two holds the older event. The oldest eligible slot
is the eligible slot that no other eligible slot is older than, and its one-hot
pick selects the data for the channel register.

In the bank, each of the five sources (the four enqueue pipes and the dequeue
pipe of the bank) has an input register and one 4-entry queue for each lane.
The lane of a queue is ``queue[1:0]``. Lane m owns counter macro m, addresses
it with ``queue[9:3]`` and uses the low half of the word for ``queue[2]`` = 0
and the high half for 1. The half word has the layout of a ``QUEUE[q]`` read
(depth, last level and profile). Because a link queue serves one bank and an
input queue serves one lane, a blocked event cannot hold back an event for
another bank or lane.

An input queue keeps its oldest event in a head register, which feeds the
arbiter without a read multiplexer, and up to three younger events in a store
of three slots. Entries do not move between slots. A write pointer and a read
pointer, each counting modulo 3, give the slot that takes the next stored event
and the slot that refills the head when the head leaves. An event that arrives
at an empty queue is offered to the arbiter in the same cycle and is kept in
the head only if it is not granted. Every arrival writes the store slot at the
write pointer, so that the grant stays out of that slot's clock enable. The
pointer moves on only when the event is kept in the store, and when the store
is full the head takes the slot's old entry on the same edge. A queue holds 88
flip-flops (20 in the head, 60 in the store, 4 in the pointers and 4 in the
count and its empty flag), 1,760 for the 20 queues of a bank.

Each lane has a round-robin arbiter over seven candidates: the five source
heads, the requantize step of the lane and a ring access to a queue of the
lane. A candidate is issued only when two conditions hold:

* its word address differs from the address of the write that lands on the same
  edge (see `Forwarding and word hazards`_), and
* the 4-entry change queue of the lane has a free entry for it and for each
  event of the lane that is issued but has not yet pushed its change.

The second condition keeps level changes from being dropped. When the change
queues fill, the lanes stop issuing and credits stall the links.

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

Latency is counted from the edge at which the port register samples an event to
the edge at which the counter macro samples its write.

===== ======================================================== =======================================
Edge  Register or action                                       Placed
===== ======================================================== =======================================
0     port register                                            north or south port strip
1     crossbar channel register                                beside the destination bank's pins
2     bank input register                                      bank, band-facing edge
3     lane issue, macro samples the read address               bank
4     read data register                                       bank
5     add and forward, threshold select                        bank
6     quantize, write data, address and mask registered        bank
7     macro samples the write                                  bank
===== ======================================================== =======================================

The uncontended latency is 7 cycles against a limit of 9. Each of the 20 event
paths (four enqueue links to four banks, four dequeue links to one bank each)
has the same eight edges, so the latency is the same for all banks and both
event types.

The long wires lie between edges 0 and 1, from the port strips to the channel
registers in the band. The longest runs diagonally from the north-east strip
(pipe 1) to the channels of bank 2, about 400 um, and is expected to fit in one
period when buffered on the upper layers. If the routed top shows otherwise, a
register stage is added between the port register and the channel on all 20
paths, which gives 8 cycles everywhere. A stage on the long paths alone would
make the latency differ between banks.

Forwarding and word hazards
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane writes only the half word of its queue, with the write mask, so two
queues of one word cannot overwrite each other. A read of a word that is
written on the same edge returns undefined data. The arbiter therefore holds a
candidate for one cycle when its word address equals the address written on
that edge. Forwarding only matches the same queue.

An event issued at edge t reads at t and writes at t + 4. An older event to the
same queue issued k cycles earlier writes at t + 4 - k:

===== ============== ================== ===============================
k     Older write    Seen by the read   Younger operand taken from
===== ============== ================== ===============================
1     t + 3          no                 add register (edge 5)
2     t + 2          no                 write register (edge 6)
3     t + 1          no                 write history register
4     t              cannot occur       the hold delays the younger
5+    t - 1 or less  yes                read data register
===== ============== ================== ===============================

Results from one, two and three cycles earlier are forwarded in the add stage.
The write history register keeps the last write for one cycle after it lands.
The case k = 4 cannot occur because its read would meet the older write, and
the hold moves the younger event by a cycle. For k = 1 the older level is not
yet known when the younger event adds, so the quantize stage takes the last
level from the write register when it holds the same queue. The add loop and
the level loop each close in one cycle. The hold costs a cycle only for two
events on one word spaced by 4 cycles.

Counters and levels
-------------------

Depth counter
^^^^^^^^^^^^^

A counter is 19 bits signed. The 18-bit range of 0 to 262,143 cells covers 64
MiB (256-byte cells) for one queue, and the sign bit lets the count go below
zero.

Deltas are added without clamping. Events of different links to one queue are
applied in a free order, and a dequeue can be counted before the enqueue that
it drains. With a clamp at zero the result would depend on that order. For
example, a queue at 0 that takes a dequeue of 4 before the matching enqueue of
4 would end at 4 instead of 0, and the offset would stay. Without a clamp the
sum does not depend on order, and an early dequeue leaves only a short negative
value, which the quantizer reads as 0.

A dequeue can only drain cells that were enqueued, so a counter never falls
below minus the enqueued cells that it has not yet counted. Those cells are in
the queue, and the range that bounds the depth of a queue bounds them too. The
sign bit therefore gives the same 262,144 cells below zero as the 18 bits give
above it. Saturation at either end of the range reaches only a sender that
breaks the event rules, and the bank counts it in ``SATURATIONS``.

Quantizer
^^^^^^^^^

The level rule is given in *Mallet-CSB interface*, section "Counters and
levels". Each profile's seven thresholds and hysteresis (18 bits each) are held
in flip-flops, ``PROFILES`` x 8 x 18 bits in a bank (576 at 4 profiles). Each
threshold and hysteresis register has a clock gate of its own (32 at 4
profiles), enabled by a ring write to that register of that profile or by the
core reset, which loads the reset values. The add stage selects the eight
values of the event's profile and registers them with the sum, so the quantize
stage holds only the two sets of seven comparisons, their counts and the level
rule. The thresholds need not be ascending because both counts are taken over
all seven.

Thresholds reset to 262,143, the top of the range, and hysteresis to 0, so all
queues below that depth are at level 0 until software loads the profiles.

Requantize sweep
^^^^^^^^^^^^^^^^

Levels are computed only when a queue passes through a lane. After a ring write
of any threshold or hysteresis, a bank therefore requantizes all 1,024 of its
queues, so that idle queues also take the level of the new profile. Each lane
walks its 256 queues as zero-delta steps, one arbitration candidate among
seven. Another threshold or hysteresis write restarts the sweep from queue 0.
The sweep gets at least one issue in seven cycles while the lane is not stalled
by its change queue, so it ends within 7 x 256 = 1,792 cycles even when all
other candidates of the lane are busy.

Change path and broadcaster
---------------------------

A lane pushes a change (queue, level) into its change queue at edge 6. The four
change queues of a bank drain round-robin into the ``chg_*`` output register,
one change per cycle and only with a change credit. The top registers the
change once on its way to the broadcaster and registers the credit once on its
way back. The broadcaster has an input register and an 8-entry change buffer
for each bank.

Mirror macro b holds the levels of bank b. Its address is ``queue[9:4]``, so a
word is one group of 16 queues, with the level of queue i in bits [3i+2:3i] and
its changed flag in bit 48 + i. The group number in a record is {b, address}.

Slots
^^^^^

A 2-bit slot counter runs from the end of the reset sweep. The slot of macro b
is the cycle in which the counter equals b. The write and read ports of each
macro follow these rules:

* In the three cycles outside its slot, the macro's write port takes the head
  change of its bank (mask on the three level bits and the flag, flag set) and
  the group's pending bit is set.
* The slot edge carries only the clear of the group that was read in the
  previous slot of the macro. The mask covers the flags that were set in that
  read and have not been written by a change since, and the data is 0. The
  group stays pending only if a change was written to it since the read.
* In its slot the macro reads the next pending group in round-robin order (one
  pointer for each macro over its 64 groups). The group being cleared on that
  edge is excluded. With no pending group, the slot reads the next refresh
  group (a second pointer, which also skips the excluded group), or nothing
  when refresh is disabled or held back by the refresh gap (see `Refresh
  pacing`_).

No change write lands on a slot edge and the cleared group is not read in that
slot, so a scanner read cannot meet a write of its word. The reads need no hold
and the slots stay fixed.

Change-rate ceiling
^^^^^^^^^^^^^^^^^^^

Each mirror macro takes change writes in three cycles out of four, which is a
ceiling of 0.75 changes per cycle for each bank and 3 per cycle for the block.
Under uniform full load a bank applies 2 events per cycle, so the ceiling is
reached only when more than three events in eight change a level. Above it the
change buffers fill and hold back change credits, the change queues of the bank
fill, the lanes stop issuing, the lane credits stop the channels and the link
credits stall the pipes. Nothing is dropped.

Records and flits
^^^^^^^^^^^^^^^^^

A read in a slot becomes one record. A pending group gives an update record
(its flags as the mask, and their levels), a refresh read gives a refresh
record (mask 0xFFFF and all 16 levels) and a slot without a read gives an empty
flit. The packer compacts the levels of the set mask bits in ascending order
and the framer adds the sequence number, the kind and the CRC. The path from
the read data register to the ``flit_data`` register is at most 6 cycles. In
the top the flit passes stage A beside the broadcaster, stage B with one copy
toward each long edge, and stage C, the four update port registers.

A flit carries one record or none, although the format has room for a list. A
flit leaves in every cycle, and the scanner yields one record per cycle because
in each cycle only the macro whose slot it is may read, through its single read
port. The write ports of the other three macros take change writes in that
cycle, and a read there could meet a write of its word, which the slot rules
exist to prevent. More records in a flit would need more reads per cycle than
the mirror macros can give. The longest record is 72 bits, from bit 118 down to
bit 47, so flit bits 46 to 16 are never used. They are reserved and driven as
zero without a register, and the CRC covers them. Read as the start of a second
record they give a change mask of 0, which ends the list for the receiver.

Staleness budget
^^^^^^^^^^^^^^^^

A group waits at most 64 slots of its macro after a change sets its pending
bit. Each pick takes one slot because a record always fits in one flit, so the
round-robin pointer reaches the group after at most 63 other picks. The
exclusion delays a group only in the slot right after it was read, when the
pointer has just passed it.

=================================================================== =======
Step                                                                Cycles
=================================================================== =======
change queues and change buffer, 16 + 8 entries at 0.75 per cycle   32
change output register, top register, input register, mirror write  4
scanner wait, 64 slots of 4 cycles                                  256
packer and framer                                                   6
top stages A, B and C                                               3
**total, from the counter write to all four update outputs**        **301**
=================================================================== =======

The bound is 320 cycles, so the margin is 19 cycles. It holds while each bank's
change rate stays within the ceiling, and for every value of ``REFRESH_GAP``,
because the gap holds back refresh reads only.

Refresh pacing
^^^^^^^^^^^^^^

Each record that reaches a pipe costs it a lookup slot for a table write. With
a refresh read in every slot that has nothing pending, an idle switch costs
each pipe one table write in every cycle. ``REFRESH_GAP`` (G below) limits the
refresh reads of each mirror macro: after a slot of macro b that reads a
refresh group, the next G slots of macro b read no refresh group. They read a
pending group where there is one, so the pick, its 64-slot wait and the
staleness budget above are the same at every G.

Each macro keeps its own count of its slots since its last refresh read. One
count over all flits would starve macros. At G = 3 it would allow a refresh in
every fourth flit, which always falls in the slots of the same macro, and the
other three would never be refreshed. At G = 1 two macros would never be
refreshed.

The count of macro b is 8 bits wide and stops at 255. In each slot of b it is
cleared if the slot reads a refresh group and incremented otherwise. A refresh
read is allowed when the count is at least G, and a count held at 255 is at
least every G. The compare is kept off the decision path: a bit for each macro
is registered in every cycle from its count and from the value that
``REFRESH_GAP`` holds after the current edge, and the decision reads only that
bit. Slots of one macro are four cycles apart, so the bit always sees the count
of the macro's previous slot. A decision in cycle t thus uses the value written
up to the edge that ends cycle t - 1, and a write that station 5 executes in
cycle t acts from the decision of cycle t + 1, as a write of ``CONTROL`` does.
At G = 0 every count passes, and the scanner reads exactly as before pacing.
A core reset clears every count, so each macro counts as refreshed in the slot
before its first. From release 1.3 it sets G to 3, and the allowed bit of each
macro is low for the counts 0, 1 and 2 of its first three slots. The first
refresh read of each macro therefore comes no earlier than its fourth slot, and
on an idle switch the first refresh records are those of flits 12 to 15. A ring
reset leaves G alone, because ``refresh_gap`` is reset by the core reset only.

The bounds that *Mallet-CSB interface* gives for the pipes follow from the
count:

* After a refresh read in slot s of macro b, the count is 0 in slot s + 1 and
  first reaches G in slot s + G + 1. Refresh reads of one macro are therefore at
  least G + 1 of its slots apart, and any G + 1 consecutive slots of a macro
  hold at most one.
* Slots rotate over the four macros, so any 4 x (G + 1) consecutive flits hold
  exactly G + 1 slots of each macro and at most four refresh records. After a
  core reset the four counts are equal, and with nothing pending the four
  macros then refresh in four consecutive flits, once in every 4 x (G + 1).
* With nothing pending, each macro refreshes in exactly every (G + 1)-th slot,
  every 4 x (G + 1) cycles, and its refresh pointer walks its 64 groups in
  order. Each group is therefore read for a refresh once in every
  64 x 4 x (G + 1) = 256 x (G + 1) cycles, 65,536 cycles at G = 255.
* The record of a slot decided in cycle t reaches the update outputs in cycle
  t + 12: 9 cycles to ``flit_data`` of the broadcaster and 3 through stages A,
  B and C. From any moment, every group is thus read for a refresh within
  256 x (G + 1) cycles and refreshed at the outputs 12 cycles later. The
  refresh records of one group reach the outputs 256 x (G + 1) cycles apart,
  which is the time in which a pipe's table recovers from a lost flit.

Credit loops
------------

A loop is counted from the edge at which a credit is spent to the edge at which
the same credit can be spent again. One event per cycle needs at least as many
credits as the loop has cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 8 12

   * - Loop
     - Credits
     - Edges
     - Cycles
     - Margin
   * - event link, each of 8
     - 8
     - port register samples the event (0), event leaves its queue for the
       channel register (1), credit pulse register (2), sender's credit
       register (3), sender's event register (4), port register samples the
       next event (5)
     - 5
     - 3 cycles
   * - lane queue, each source, bank and lane
     - 4
     - channel register loaded (1), bank input register (2), lane issue and
       credit pulse register (3), top credit register (4), channel register
       loaded again (5)
     - 4
     - none
   * - change channel, each bank
     - 8
     - bank change register loaded (0), top register (1), broadcaster input
       register (2), mirror write and credit pulse register (3), top register
       (4), bank credit register (5), bank credit count (6), bank change
       register loaded again (7)
     - 7
     - 1 cycle

The event link loop assumes a sender that registers the credit input and the
event output. The 3 spare credits cover up to 3 more register stages in the
chip's wiring of a link. The lane loop has no margin, which is enough because a
source sends at most one event per cycle in all. The change buffers cannot
overflow because the 8 change credits bound the changes held between the change
register of the bank and the mirror write.

Resets
------

Core reset
^^^^^^^^^^

A core reset clears the core domain, and the banks (128 cycles) and the
broadcaster (64 cycles) then sweep zeros through their macros. ``ready`` falls
at the first edge that samples ``rst_n`` low and rises only after all sweeps
have finished. No event is issued and no ring access is executed before.

The counters restart from 0, so the pipes must restart with them. At a core
reset each pipe empties its egress queues and its sender discards all deltas
not yet sent, from the moment ``ready`` falls. A pipe that kept counting across
the reset would leave a permanent offset in the counters. The other duties of a
sender around ``ready`` are given in *Mallet-CSB interface*, section "Event
links".

Register ring
^^^^^^^^^^^^^

Each station (``csb_ring_station``) has a ring side on ``ring_clk``, a core
side on ``clk`` and a crossing between them. A request for the station is taken
off the ring, and its slot leaves the station empty. The ring side passes it to
the core side by a four-phase request and acknowledge, with the word held in
ring-side registers and the result held in core-side registers until the
request falls. The completed word goes into the first slot in which no word
arrives at the station.

A station executes one access at a time. While it holds an access, it returns
further requests for itself with status busy, unexecuted, and the master
repeats it. The core side captures a request only when its core is out of reset
and its sweep has finished, and otherwise completes it with status error. A
core reset leaves an acknowledged access standing until its request falls, so
the result does not change while the ring side may sample it, and the core
side does not capture the same request a second time.

Ring reset
^^^^^^^^^^

A ring reset drops the words on the ring and leaves the core domain alone. An
access that a core side had captured still completes there, and its acknowledge
can arrive after the reset. To keep such an acknowledge from completing a new
access, each station first confirms with its core side that no access is left,
by a separate request and acknowledge pair (flush). The core side answers the
flush only when it is idle. Until the flush handshake has finished, the station
returns requests for itself with status error. This takes a few ring cycles.

Every station takes ``ring_rst_n`` as it arrives at its level's port, and the
top's ring return register does too. A station's valid registers and ring-side
state are therefore cleared at each edge that samples the port low, a reset of
one ring cycle included, and the station takes the word that arrives at the
first edge that samples the port high. A registered copy of the reset would
hold the station one cycle longer and drop that word.

Clocks and modes
----------------

============ ============ ======================== ==============
Clock        Port         Mode ``func``            Mode ``shift``
============ ============ ======================== ==============
``clk``      ``clk``      833 ps                   10 ns
``ring_clk`` ``ring_clk`` 4.0 ns, asynchronous     10 ns
============ ============ ======================== ==============

Both modes use the same clock names. In mode ``shift``, ``scan_en`` is held
high. Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at
the slow and fast corners. Clock uncertainty is 30 ps for setup and 8 ps for
hold in both modes. Cells and nets are derated by 5% early and late. The macros
are derated by 10% because only typical timing views exist for them, and timing
figures that involve a macro are estimates.

The two domains meet only in the ring stations. Each crossing is a four-phase
handshake whose request and acknowledge pass through a ``csb_sync`` of two
flip-flops, while the data stays stable in the sending domain. The crossing
paths have a maximum delay of one functional core period (833 ps) in every
mode, with clock latency ignored, and no hold check. The data then settles
before the synchronized request can be seen in the receiving domain. The
proofs of the stations' crossings assume 4 or 5 rising edges of ``clk``
between two of ``ring_clk``. One ring period holds 4.0 / 0.833 = 4.8 periods
of ``clk`` (4.25 at 941 ps), which gives exactly that. ``rst_n`` and
``ring_rst_n`` are synchronous data inputs.

Port budgets
^^^^^^^^^^^^

The port budgets of the top count from the mean clock arrival at the port
registers. Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.
The top's budgets are set in ps and not as a share of the period, because the
chip keeps its floorplan and its wires to the pipes from one grade to the
next. They stay at 470 ps outside the block, which leaves 833 - 470 = 363 ps
inside for the port register and the wiring to it.

================================================ ============= ============= ==========
Ports                                            Outside block Inside block  Clock
================================================ ============= ============= ==========
event inputs (``enq*``, ``deq*``)                470 ps        363 ps        ``clk``
credit and ready outputs                         470 ps        363 ps        ``clk``
update outputs (``upd*``)                        470 ps        363 ps        ``clk``
ring inputs and outputs                          1.6 ns        2.4 ns        ``ring_clk``
scan ports of the core chains                    208 ps        625 ps        ``clk``
================================================ ============= ============= ==========

Every partition port is registered at both ends, in the partition and in the
top or the next partition. The logic at each end (input buffer and decode, or
clock-to-output and output buffer) does not shrink with the period, and the
port registers stand up to 35 ps from the mean clock arrival. Each end
therefore keeps 30% of the period, 250 ps at 833 ps against 235 ps at 941 ps,
and the top's wiring between two partitions gets the rest, 333 ps. Seen from
a partition, the outside takes 70% of the period, so the partition
constraints set input and output delays of 583 ps against ``clk``. ``rst_n``
reaches the partitions from the top's port without a register, so its
outside holds the chip's 470 ps and the top's wire from the foot of the spine
(up to 240 um). Each partition keeps a quarter of the period (208 ps) from
that pin to its reset register, and the top's wire gets 155 ps, with 625 ps
outside the partition. The ring ports keep a quarter
of ``ring_clk`` at each end, which leaves 3,000 ps outside. Both shares are computed from the period where it is set
(``constraints/csb_period.tcl``), so they follow any change of it. A quarter
of the period at each end (625 ps outside) was tried first, in the layouts of
run 20, and left the bank's input ports too little time for both their setup
and their hold buffers.

The budgets count from the mean clock arrival at the registers. The
constraints take the register nearest that mean, as the sign-off's
``at_mean_arrival`` picks it, as the reference of every port delay. Sign-off
times one corner in each run and so takes the nearest register at each
corner. The layout flow loads both corners in one run, where a single
register must be near the mean at both, and the one it took stood up to 8 ps
from the fast corner's mean. The bank's input ports then passed hold in the
flow and missed it by 2.3 ps at sign-off (``in2_queue[0]`` to
``event_lane[1]``, run 20). When the flow provides ``corner_references``,
the constraints therefore take the register nearest the slow corner's mean
for maximum delays and the one nearest the fast corner's mean for minimum
delays. In a run of one corner nothing changes.

The scan ports join the partitions' chains to the top's ports with no
register in the top (*Mallet-CSB interface*, section "Partition ports"). A
core chain's scan output is therefore one path from the last register of a
partition's chain through the top's wiring to the west edge. The worst of
them, ``scan_out[54]`` from bank 3, had +71.6 ps at 941 ps with 470 ps
outside, and at 833 ps it would have about -36 ps. In mode ``func`` the chain
ends carry nothing that is captured, because the scan multiplexers pass
functional data and the chip's test logic takes the scan outputs in mode
``shift`` alone. The ``scan_in`` and ``scan_out`` ports of the core chains
therefore get a budget of their own in mode ``func`` at every level, 208 ps
(a quarter of the period) outside. The ring chains keep the ring's budgets,
3,000 ps at the partitions and 1.6 ns at the top. In mode ``shift`` every
scan port keeps half the shift period.

Clock gating
^^^^^^^^^^^^

Clock gates are ICG cells behind ``csb_clock_gate``, with their test enable on
``scan_en``. Since release 1.2 they gate the clock pins of every register file
and every group of at least eight flip-flops that share a load enable. A gated
group has no hold multiplexer. Its gate must be enabled in every cycle in
which the group loads, so the enable is the whole load condition of the group,
including the registered reset where the group has a synchronous reset
(``|| !rst_n``). Where the exact condition settles too late
for a gate, because it holds a grant or a deep compare, the enable is a
registered or shallow superset and the exact condition stays on D.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - Level
     - Registers behind gates
     - Flip-flops
     - Enable
   * - ``csb_bank``
     - input queue store, 3 slots in each of 20 queues
     - 1,200
     - ``arrive && write_slot == k``
   * -
     - input queue heads
     - 400
     - ``head_valid`` (superset)
   * -
     - change queue slots, 4 in each lane
     - 176
     - ``push && write_pointer == k``
   * -
     - lane read stage
     - 88
     - ``read_clock_enable`` (superset)
   * -
     - lane fetch stage
     - 208
     - ``read_valid``
   * -
     - lane sum stage
     - 1,252
     - ``fetch_valid``
   * -
     - lane write register
     - 176
     - ``sum_valid || sweep_write``
   * -
     - lane write history
     - 104
     - ``write_valid``
   * -
     - profile registers, one gate each
     - 576
     - ``(write_profile[p] && write_register == f) || !rst_n``
   * -
     - arbiter sweep state
     - 36
     - ``sweep_active || requantize_start || !rst_n`` (superset)
   * - ``csb_bcast``
     - change buffer entries, 8 for each bank
     - 416
     - ``sample_valid && write_pointer == k``
   * -
     - mirror write register
     - 168
     - ``sweep_write || decide || pop``
   * -
     - mirror ``written_since``
     - 64
     - ``decide || pop || !reset_n`` (superset)
   * -
     - mirror ``flags_read``
     - 64
     - ``capture``
   * -
     - scanner pointers and slot count of each macro
     - 80
     - ``decide[b] || !reset_n``
   * -
     - scanner pending groups of each macro
     - 256
     - ``set_valid[b] || decide[b] || !reset_n``
   * -
     - packer stages of 72, 81, 121, 108 and 72 bits
     - 454
     - read bit of the stage before (the last stage also loads in the cycle
       after a read, to clear its fields)
   * -
     - ``change_low``, ``refresh_gap`` and the access result
     - 57
     - ``change_credit != 0 || !reset_n``, ``(start && access_write) ||
       !reset_n`` (superset) and ``start``
   * - ``mallet_csb``
     - channel slots, 8 in each of 20 channels
     - 3,520
     - ``push_valid && first_free[k]``
   * -
     - change registers ``bcast_queue`` and ``bcast_level``
     - 52
     - ``bank_valid``
   * -
     - link drop counters
     - 128
     - ``dropped || drops_clear || !rst_n`` (superset)
   * -
     - register access result
     - 18
     - ``start``

With the 8 register file gates of each partition, the bank has 160 gates over
4,216 of its 5,042 flip-flops, the broadcaster 68 over 1,559 of 2,563 and the
top 173 over 3,718 of 6,592. The lane stages load only behind a valid access,
because their data are not looked at otherwise. A read bit travels with each
packer stage, so a stage loads only for a slot with a read. A full drop counter
is clocked on a drop and adds 0, which keeps saturation out of its enable.

The following registers keep a free clock:

* registers that load in every cycle, such as valid bits, the flit stages and
  the update port registers, where a gate saves nothing,
* port registers, because the port budgets count from the mean clock arrival
  at them,
* synchronizers, whose first stage samples an asynchronous signal on every
  edge,
* the ring stations, whose handshake and held words are listed crossings and
  keep the plain structure that the crossing check accepts for their scheme,
* groups under eight flip-flops, such as the age bits of a channel (each with
  an enable of its own), where a gate costs about as much as the multiplexers
  it removes.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

A register file clock pin draws its energy on every edge, whatever the port
enables do, so the macro gates carry most of the saving. ``rclk`` and ``wclk``
of each macro have a gate each (``u_read_gate`` and ``u_write_gate`` in the
wrapper), and the exact enables stay on ``ren_in`` and ``wen_in``. The bank's
read enable ``issue`` comes out of the arbiter's logic too late for the setup
of a gate whose clock arrives one gate delay ahead of the macro pin. The read
gate is therefore enabled by ``read_clock_enable`` (``sweep_done && admit &&
|candidate_valid``), which is taken from registers only and leaves out only the
word hold. At the workload it is high in 53.4% of the cycles, against 53.3% for
``issue``. The bank's write gate takes the lane's registered ``write_enable``.
In the broadcaster ``read_enable`` and ``write_enable`` of each mirror port are
register outputs, and each serves directly as the enable of its gate.

A macro clock pin loads about 25 fF, so each macro gate is an
``ICGx8DC_ASAP7_75t_L`` placed next to its macro's clock pin, which it drives
by one short net. The macro gates are the leaves of the tree. Their clock
inputs come off the net before the tree is built, and each is connected
afterwards beside the leaf buffer of the nearest register that shared its
clock net. Hung so, a macro clock still arrives a gate's delay after the
registers around it, and a register file asks 50 ps of hold on every input. In
the broadcaster, whose macro input paths had over 400 ps of setup at SS at 941
ps, that cost some 410 delay cells, so there the macro gates take their clock
from a ``BUFx12f`` of their own, fed from the clock port beside the tree's
root buffer. The macros' read clocks then lead the registers by 34 to 47 ps at
SS, and the broadcaster's hold cells fell from 749 to 289 (run 14). The bank's
read addresses had 51 ps of setup at SS at 941 ps, so its macro gates stay
beside the leaves. A check in CI (``scripts/check_macro_clocks.py``) fails
when a macro clock pin is not driven by a clock gate of its own.

Scan through the gates
~~~~~~~~~~~~~~~~~~~~~~

In mode ``shift``, ``scan_en`` opens every gate, so a chain link from the
registers of one gate to those of another is a shift path between two branches
of the tree. The functional constraints hold ``scan_en`` at 0. Every repair
stage of the layout reads them with that case analysis removed and a false
path from the ``scan_en`` port, so the shift paths and the test enables of the
gates are timed and repaired for hold. The constraint check of the flow still
judges the functional constraints as written. Stitching keeps the registers
behind one clock gate together in a chain, because a link between two branches
needs hold buffers in mode ``shift`` and a link inside one branch does not.

In release 1.2 sign-off held the power at the workload to that of release
1.1 in each partition (38.84 mW for a bank, 33.55 mW for the broadcaster) and
to 150 mW at the top, partitions included, and the cell area without spare
cells to at least 5% below that of release 1.1 at every level. Release 1.4
replaces these goals (see `1.2 GHz grade (release 1.4)`_).

Floorplan
---------

Outlines
^^^^^^^^

The first estimates take 0.15 um2 per cell with scan. Utilization counts cells
and macros over the outline.

.. list-table::
   :header-rows: 1
   :widths: 14 12 32 20 10 12

   * - Level
     - Cell area
     - Macro area
     - Outline
     - Aspect
     - Utilization
   * - ``csb_bank``
     - 3,150 um2
     - 4 x 8.36 x 33.6 um = 1,124 um2
     - 128 x 64 um
     - 2:1
     - 52%
   * - ``csb_bcast``
     - 2,850 um2
     - 4 x 8.36 x 28.0 um = 936 um2
     - 84 x 84 um
     - 1:1
     - 54%
   * - ``mallet_csb``
     - 1,650 um2
     - partitions 39,824 um2
     - 310 x 240 um
     - 1.3:1
     - 56%

The die is set by its height. Two banks and the band between them stack to 64 +
84 + 64 = 212 um, and the two port strips and four plain channels add about 28
um. A height of 240 um at 1.3:1 gives 310 um. Two banks side by side take 256
um, so a spine of about 54 um remains between the bank columns for top logic.
Plain channels between partitions are at most 12 um. The cells of the top fill
only about 5% of the area outside the partitions, because the partitions and
the aspect ratio fix the die. These figures are estimates, and the outlines are
derived again from the synthesized areas.

The floorplan scripts size each partition from its synthesized cell area, with
every flip-flop counted at the size of its scan flip-flop. The built outlines
are below. The spine between the bank columns came out at 10.8 um, a plain
channel. The remaining width of the die goes to a west column of 32.4 um, which
holds ring station 0 and the ring and scan wiring of the west edge, and an east
column of 10.8 um, a plain channel for the broadcaster's east change inputs. A
wider spine (37.8 um) was tried and reduced the top's routing congestion, but
broke the 12 um limit on plain channels.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 14 16

   * - Level
     - Synthesized cells
     - Die
     - Aspect
     - Utilization after routing
   * - ``csb_bank``
     - 21,755
     - 133.5 x 67.5 um
     - 1.98:1
     - 55.4%
   * - ``csb_bcast``
     - 9,062
     - 68.4 x 68.6 um
     - 1:1
     - 57.8%
   * - ``mallet_csb``
     - 26,381
     - 322.1 x 247.9 um
     - 1.30:1
     - 57% (partitions counted as full)

Placement
^^^^^^^^^

The floorplan follows the data flow:

* Bank p sits in the quadrant next to pipe p: bank 0 north-west, 1 north-east,
  2 south-west and 3 south-east. The bank as drawn has its event, change and
  ``ready`` pins on its south edge and its ring and scan pins on its west edge.
  Banks 0 and 1 are placed unmirrored and banks 2 and 3 are mirrored about the
  x-axis, so all four face the horizontal band through the middle of the die.
  The four counter macros sit along the bank edge away from the band, spread
  over its width, each with its pin edge toward the logic of its lane. A macro
  is 8.36 x 33.6 um with its pins on a long edge. Turned a quarter, four in a
  row would need 134 um, more than the 128 um of the bank, so they stand
  upright.
* The broadcaster sits in the band under bank 1, flush with the east edge of
  that bank column and one placement row below the middle of the band. The
  band is then open from the west column to the spine for the channels of
  banks 1 and 3 and for the ring hops between the partitions, which
  overflowed the two channels beside a broadcaster in the middle of the band.
  The change inputs of banks 0 and 2 are on its west edge and those of banks 1
  and 3 on its east edge. Its flit output is on its north edge, and its ring
  and scan pins on its west edge.
* The crossbar channels (``csb_top_channel``) and the change registers of each
  bank are placed in the band beside the pins of that bank.
* Flit stage A sits beside the broadcaster's flit pins and the two stage B
  copies in the spine, one north and one south of the band.
* Port register strips run along the north edge (pipes 0 and 1) and the south
  edge (pipes 2 and 3), with the registers of each pipe over its bank.
* The ring and scan ports and their registers are on the west edge, with
  ``ring_clk`` and ``ring_rst_n``. Each ring and scan group stands level with
  the partition pins that it feeds. ``clk`` and ``rst_n`` enter on the south
  edge at the foot of the spine.

About 240 signals run north and south in each half of the die (the event feeds
of two pipes, their credit returns and one flit copy). The spine carries them
on M3, M5 and M7.

Layers
^^^^^^

Partitions route signals and power on M1 to M6 and have their supply pins on
M6. The top routes signals on M1 to M7 and uses M8 and M9 for power, with
joint stripes of M7 over the partitions. The chip
keeps a third of the M7 tracks over the whole outline for its own buses. The
top keeps them free with routing blockages in evenly spaced vertical stripes
and uses the other two thirds, about 3,200 of 4,800 tracks at 64 nm, for its
north-south feeds and flit buses.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The static drop limit of 2.5% per rail is split into 2.0% for the top and 0.5%
inside each partition, because the drops along the path from bump to cell add
up. The analysis assumes 1.5 mW for each 128x64 macro and 1.0 mW for each 64x64
macro, 28 mW for the 20 macros. The grid is fed from bumps of each rail 50 um
apart, about 32 for each rail over the die. Each bump enters the analysis as a
pad-sized group of feed points, 16 um long, on the M9 straps under it.

The partitions' M6 supply straps are the contract between the levels. Each
partition has horizontal straps of 0.576 um, VDD and VSS, at a pitch of 4.32 um
for each net over its full width, and keeps its own drop within 0.5% from them.
The top joins every strap at many points:

* Over each partition, vertical M7 stripes of 0.544 um stand in pairs, VDD and
  VSS, at both edges of every free M7 band, 0.2 um from the reserved stripes.
  Each crosses every strap of its rail and joins it with a V6 array of 7 x 7
  cuts.
* M8 straps of 0.608 um at a pair pitch of 3.24 um run over the partitions and
  join the M7 stripes with V7 arrays of 8 x 7 cuts. Outside the partitions
  every other pair runs, because each stack from the top's M5 straps leaves an
  M6 pad that blocks the top's M6 tracks.
* M9 straps of 1.8 um at a pair pitch of 5.64 um cross every M8 strap with V8
  arrays of 5 x 16 cuts. They carry the block's supply pins, and each bump pad
  covers about three straps of its rail.

M6 and M7 pads stay within the deck's 0.64 um because every stack lands on the
crossing of two straps no wider than 0.608 um. Stacks from M5 to M8 whose M7
pad would touch a reserved stripe are left out.

A bank drew 38.8 mW at the workload in release 1.1 at 941 ps, 55.4 mA on
each rail at 0.7 V. Its 15 VDD
straps are crossed by 21 joint stripes of each rail, which gives 315 VDD joints
(352 for VSS). A V6 array of 49 cuts at 8.2 ohm a cut is 0.17 ohm, a V7 array of
56 cuts 0.15 ohm and a V8 array of 80 cuts at 6.3 ohm 0.08 ohm. With the current
spread over the joints, a stack carries about 0.18 mA and drops 0.05 mV, so the
stacks no longer limit the drop. The static analysis of the top, however,
draws each partition's current from the middle of each of its supply straps.
A strap then carries 3.7 mA into its middle, and at 0.66 ohm for each um of M6
strap the nearest joints must stand within a few um of the middle: with a
joint pair at each edge of every free band, no point of a strap is more than
about 2.5 um from a joint of its rail. The broadcaster (33.4 mW, 16 straps of
each rail) is joined the same way.

The earlier grid reached the straps only through stacks from M9 down to M6
under the M9 straps, 12.3 um apart. The drop along the M6 straps to those
stacks and the thin M9 mesh behind them gave 4.25% on VDD and 4.47% on VSS.

Scan and threshold voltages
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Scan chains are built for each clock domain, with at most 500 flip-flops in a
chain. No chain holds the first stage of a synchronizer. The scan flip-flop of
the library has no asynchronous reset, which is why both resets are
synchronous. Chains are stitched by location after a first global placement.
The chain counts follow *Mallet-CSB interface*, section "Scan chains at the
top".

============== =========== ========== ==============
Level          Core chains Ring chain Core capacity
============== =========== ========== ==============
``csb_bank``   13          1          6,500
``csb_bcast``  7           1          3,500
``mallet_csb`` 15          1          7,500
============== =========== ========== ==============

The bank is the tightest level. It holds 5,042 flip-flops in both domains,
mainly 1,900 in the five inputs and their lane queues, 1,856 in the four lane
pipelines and 576 in the profiles.

Flip-flops, clock gates and clock buffers use LVT cells. Synthesis maps to LVT
alone, and the timing repair of the layout takes SLVT cells only on paths that
need them, at most 32% of the cells.

Spare cells
^^^^^^^^^^^

Spare cells are placed for metal-only changes after the scan swap and before
global placement. They stand in groups on a 20 um grid over the standard-cell
area of each level, one group in a single row centred on its grid point. A
group holds a ``TIELOx1`` and nine RVT gates:

* ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``INVx2`` and ``BUFx2``,
* ``AOI22x1`` and ``AO22x1``, the latter a multiplexer together with one of the
  inverters, because the library has no ``MUX2``,
* ``XOR2x1`` and ``AND2x2``.

All inputs of a group are tied to its ``TIELOx1`` and all outputs are left
open. The cells are placed FIRM and marked dont_touch, so that no repair sizes,
buffers or removes them, and are named ``spare_<group>_<kind>`` (for example
``spare_3_nand2``). No group is placed in a macro halo, over a partition or in
a gap of 12 um or less between two partitions, where the top's channels and
spine carry the feeds. The bank's grid has 21 points, and the three on its
counter macros get no group, which leaves 18 groups (180 cells). The
broadcaster has 9 points and 7 groups (70 cells), and the top 78 groups (780
cells). Their outputs drive nothing, so the sign-off's structure check finds
no constant output at them and lists no allowance for them.

There are no spare flip-flops. A flip-flop with a tied clock would stop the
stitching and remain an unclocked endpoint, and a register that the
synthesized netlist lacks fails the equivalence checks. A change that needs a
new register is not a metal-only change.

Verification
------------

The reference model (``model/csb_model.py``) and its tests come before the RTL.
The self-checking testbench (``csb_tb``) drives the top as ``dut`` through its
ports only, and is written from *Mallet-CSB interface*. The macro models
publish each write with its time, which gives the counter-write edge, and count
each read that meets a write of its word.

Every run checks:

* the sequence number and CRC of each flit at all four update outputs, the four
  outputs equal and valid in each cycle once ready,
* each counter write against the counter and level rules,
* at the end, each queue's depth against the sum of its deltas, with no event
  lost or duplicated,
* after at least 300 idle cycles, the level of each queue decoded from the
  flits against its last written level,
* the refresh record or its absence in each slot against the count of the
  slot's macro and the value of ``REFRESH_GAP``, which a ring write leaves open
  from its request until 64 cycles after its completed word,
* no read meeting a write in any macro.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - ``workload``
     - all eight links offered an event every cycle, queues uniform, profiles
       that give 0.5 to 0.75 level changes per cycle per bank, the throughput
       and staleness figures, activity for power
   * - ``latency``
     - single uncontended events on each link to each bank and lane, the
       latency of each bank and the two latency figures, the credit pulse of
       one event at the second edge after its port register and one event per
       cycle on ``enq0`` and ``deq0`` with 0 to 3 added sender stages
   * - ``word_pairs``
     - events to both queues of one counter word spaced 0 to 5 cycles apart,
       back-to-back events to one queue
   * - ``ordering``
     - a dequeue counted before its enqueue and both in one cycle, ending at
       the true depth, saturation at both ends and ``SATURATIONS``
   * - ``ceiling``
     - level changes above the ceiling with tight thresholds, links stalling
       and no change lost
   * - ``incast``
     - all enqueue links sending to one bank
   * - ``core_reset``
     - a core reset in mid-traffic with the senders holding credits and real
       queue contents, an event in the first cycle after ``ready`` rises, ring
       accesses during the reset, a profile write in the first ring cycle
       after the reset (status error) read back after the sweep, a refresh gap
       set back to its reset value by the reset and written in the first ring
       cycle after a one-cycle reset (status error), reads at stations 0, 3
       and 5 crossed by a one-cycle core reset before and after the
       acknowledge at four phases of ``ring_clk`` (status error with 0 before,
       the value read before the reset after)
   * - ``ring_reset``
     - a ring reset in mid-traffic with counting unchanged and an access in
       the first ring cycle after it, a ring reset while a profile write waits
       for a stalled lane followed by a threshold write to that bank, a refresh
       gap kept through a ring reset and written in the first ring cycle after
       it, reads of stations 0 and 2 and a word for station 6 at the first
       edge that samples ``ring_rst_n`` high after resets of one and two
       cycles, the same words at a standalone ``csb_bank``'s own ring input,
       and a completed word held at station 0 dropped by a one-cycle reset
   * - ``registers``
     - each register of each station, unmapped addresses, a profile at or
       above ``PROFILES``, station 6, two writes to one station in consecutive
       ring cycles (busy, then applied when repeated), also with the bank's
       lanes stalled, refresh gap writes above 255 (status error, nothing
       changed)
   * - ``scanner``
     - one group changed every cycle from one bank and from all four, scanner
       reads against change writes and the staleness of that group, refresh
       disabled, refresh gaps of 1 (bursts of four, each macro every other
       slot) and 255 (256 slots from one refresh of a macro to the next) on an
       idle switch, the gap raised and lowered under traffic
   * - ``staleness``
     - a level change aimed at the slot after a read of its group, with the
       other 63 groups of its mirror macro pending and the change queues full,
       at a refresh gap of 3 and then 0
   * - ``requantize``
     - idle queues reaching level 0 after thresholds are loaded from 1,000
       upwards following a core reset, a profile change under traffic

Each figure is printed by one run only, on a line of its own.

================================================ ============= ===================
Line                                             Run           Goal
================================================ ============= ===================
``FIGURE events_per_cycle X``                    ``workload``  at least 7.95
``FIGURE staleness_max_cycles N``                ``workload``  at most 320
``FIGURE event_latency_max_cycles N``            ``latency``   at most 9
``FIGURE event_latency_min_cycles N``            ``latency``   equal to the maximum
``FIGURE worst_case_staleness_gap3_cycles N``    ``staleness`` at most 320
================================================ ============= ===================

Every figure but the last is measured with ``REFRESH_GAP`` at 0. The last is
the aimed change of the ``staleness`` run at a gap of 3, and the same run
prints the aimed change at a gap of 0 as its worst-case staleness line.

The throughput is measured over a steady window of at least 2,000 cycles.
Staleness runs from a level change's counter write to the first flit, on all
four outputs, that carries the queue at that level or at a later written one.

Sign-off runs the testbench on the RTL and the netlists and checks equivalence,
timing, the layout and the power grid at each level. The project scripts cover
the rest:

* the reference model's tests,
* a scan shift simulation through all chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across the hierarchy with extracted parasitics,
* the static drop of the top and of each partition, summed against the limit,
* a check of the placed design and the flow settings against the floorplan
  and scan targets (utilization, aspect, macro orientation and keep-outs, pin
  sides, routing layers and chains),
* a check that every register file clock pin is driven by a clock gate of its
  own, which must first fail a netlist with a macro pin on the free clock,
* a table of the spare cells of each layout (``scripts/spare_cells.py``).

Metal-only change (release 1.3)
-------------------------------

Release 1.3 changes the reset value of ``REFRESH_GAP`` and the value of ``ID``,
and nothing else of release 1.2. It builds from its own commit, and this
section describes that tree. The chip takes it as new metal and via masks
on the release 1.2 base layers, so every cell of every level stays where it
stands, and the new logic is made of spare cells only (see `Spare cells`_).

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 44

   * - Level
     - Register
     - Release 1.2
     - Release 1.3
     - Logic change
   * - ``csb_bcast`` (station 5)
     - ``REFRESH_GAP`` reset value
     - 0
     - 3
     - the D inputs of ``refresh_gap[0]`` and ``refresh_gap[1]`` each become
       an OR of their next value with the inverted reset
   * - ``mallet_csb`` (station 0)
     - ``ID``
     - 0x43534201
     - 0x43534202
     - the D inputs of ``read_value[0]`` and ``read_value[1]`` each take an
       XOR with ``is_id``
   * - ``csb_bank``
     - none
     -
     -
     - none, the database, views and GDS are those of release 1.2

After a core reset each bank's refresh records are paced at one in four of its
slots until software writes ``REFRESH_GAP``. The staleness bound holds for
every gap (see `Staleness budget`_), so the bound and its derivation stand for
release 1.3. The low byte of ``ID`` is the function revision, 0x01 in releases
1.0 to 1.2 and 0x02 from release 1.3.

Change points
^^^^^^^^^^^^^

The flip-flops have no asynchronous reset, so the reset of ``refresh_gap`` lies
in its D logic. Its clock gate ``u_gap_gate`` already opens in reset through
``!reset_n``, so bits 0 and 1 load 1 in every reset cycle once their D inputs
take the OR with the inverted reset. Bits 2 to 7 keep their reset to 0. The
scanner compares each macro's count with the register's next value, which is 3
from the first cycle after the reset, so the first refresh read of each macro
comes no earlier than its fourth slot.

``csb_top_regs`` keeps only the upper half of the identifier, as the flag
``read_id`` that selects 0x4353 for bits 31 to 16. Synthesis folds the low half
(0x4201) into the D logic of ``read_value[15:0]``. The low byte changes from
0x01 to 0x02, so the D inputs of ``read_value[0]`` and ``read_value[1]`` are
each given an XOR with ``is_id``, which inverts them whenever the address is
that of ``ID``. An edit at ``read_id`` would change bits 16 and 17 instead.

The spare groups hold neither an OR gate nor a tie-high cell. The inverted
reset is therefore a spare ``INVx1`` on the copy of the core reset nearest the
two registers, and each OR is a spare ``AO22x1`` whose A pair takes the present
D logic and whose B pair takes the inverted reset. Each XOR at the top is a
spare ``XOR2x1``. The broadcaster uses three spare cells and the top two.

Build
^^^^^

The RTL of release 1.2 stays in ``rtl/``. The change is the patch
``eco/rtl.patch``, which changes the two constants only, and the build applies
it to copies of ``rtl/`` and ``tb/`` in ``build/eco/src``. The ECO
configurations read their RTL and testbench from those copies.

Every release 1.2 database is built before any ECO view exists. Before the
change, the broadcaster's routed ``final.def`` and the top's ``eco.def`` (its
layout after the hold ECO) are copied to ``start.def`` in
``build/eco/csb_bcast/`` and ``build/eco/mallet_csb/``. These copies are the
frozen starts, because the sign-off reads DEF and not the layout tool's
databases.

The ECO stage then lays the change into the routed release 1.2 databases of
the broadcaster and the top. Each spare cell is picked by query as the nearest
unused spare of its kind to the pins that it joins, and spare groups of the
needed kinds stand within about 20 um of both stations. A picked spare's inputs
leave the tie cell of its group, its output drives the change point, and only
the changed nets are routed again. No cell is added, removed, moved or resized. The stage
writes its netlist, ``metal.def``, ``metal.gds``, the parasitics and the LEF
and timing views into ``build/eco/<level>/``, and writes nothing in
``build/<level>/``. Every stage of the top, from synthesis to its hold ECO, is
keyed on the broadcaster's views in ``build/csb_bcast/``, so a view written
there would lay the top out again. The top's ECO stage, its GDS merge and its
ECO sign-off read the broadcaster's ECO views from ``build/eco/csb_bcast/``.
The bank is taken from ``build/csb_bank/`` as built for release 1.2.

Sign-off
^^^^^^^^

The broadcaster and the top are signed off by ``signoff/csb_bcast_eco.toml``
and ``signoff/mallet_csb_eco.toml``. In each, ``files.def`` names
``metal.def``, and the frozen check compares ports, pins, pin order, outline,
base layers and clock tree with ``start.def``. The bank's sign-off is that of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Goal
     - Bound at the broadcaster and the top
   * - cells added, removed, resized or moved
     - none
   * - setup slack
     - at least +15 ps
   * - hold slack
     - at least +5 ps
   * - power at the workload
     - within 1% of release 1.2 (19.40 mW for the broadcaster, 127.18 mW for
       the top with its partitions)

The patched testbench must read ``ID`` as 0x43534202 and ``REFRESH_GAP`` as 3
after every core reset, find the gap unchanged after a ring reset, and find
the first refresh record of each bank no earlier than its fourth slot. The figures measured at a gap
of 0 need a write of 0 first. ``equiv`` and ``rtl`` of each ECO configuration
prove the changed netlist against the patched RTL. The digest of the
broadcaster layout merged into the top's GDS must equal that of the
broadcaster's ``metal.gds``.

1.2 GHz grade (release 1.4)
---------------------------

Release 1.4 is a faster speed grade of release 1.3, with ``clk`` at 833 ps
(1.2 GHz) in mode ``func`` at SS 0.63 V 100 C, for a switch of 28.9 Tb/s.
Nothing at any port changes, cycle for cycle: the latency of 7 at all 20
(bank, link) pairs, the 8 credits of each link, the timing of ``ready``, the
flit stream and its sequence, the refresh pacing, ``ID`` (0x43534202) and the
reset value 3 of ``REFRESH_GAP``. The chip's verification and software
therefore carry over, and the testbench of release 1.3 is kept unchanged. The
outlines, the top's pins and pin order, the partition places, the macro
places and the power grids are those of release 1.3, so the chip takes the
new views in place.

Clocks
^^^^^^

The periods are set in one place, ``constraints/csb_period.tcl``
(``func_clk_period`` 833 and ``func_ring_period`` 4000, in ps). The
constraints of every level and mode source it, the partition budgets and the
crossing bound follow from it, ``scripts/period.py`` writes and checks the
period in the design files, and the reset check's bench takes its clocks from
it. ``ring_clk`` stays at 4.0 ns and the shift clocks at 10 ns, and the clock
uncertainties and derates are those of `Clocks and modes`_. The budgets at
833 ps are derived in `Port budgets`_.

Goals
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Goal
     - Bound
   * - setup slack at every level and flat
     - at least +15 ps
   * - hold slack at every level and flat
     - at least +5 ps
   * - power at the workload, TT, top with its partitions
     - at most 150 mW
   * - starting utilization on release 1.3's outlines
     - at most 53% (bank) and 55% (broadcaster)
   * - placed cell area without spare cells
     - at most 5% above release 1.3's at each level: 3,627.1 um2 (bank),
       1,696.3 um2 (broadcaster) and 4,197.0 um2 (top)
   * - threshold voltages
     - LVT unrestricted, SLVT at most 32% of the cells
   * - global routing
     - no overflow at any level

The period is 108 ps shorter than release 1.3's. Release 1.3's worst setup
slacks at 941 ps (bank +19.5 ps, broadcaster +21.7 ps, top +49.6 ps, flat
+25.3 ps) are all smaller than that, so no level meets 833 ps as laid out,
and every level is laid out anew from its sources on the kept floorplans. Run 19 gives the gap of each level on release
1.3's layouts at 833 ps, and run 20 the layout attempts of this grade.

Speed is bought with area here, so the area goals of release 1.2 (5% under
release 1.1) are replaced by a bound of 5% over release 1.3's placed cell
area without spare cells (3,454.4, 1,615.5 and 3,997.1 um2). The outlines
were derived at 52% and 54% (see `Outlines`_), and the larger cells may raise
the starting utilization by one point, to 53% and 55%.

Synthesis maps to LVT alone, the first lever on every path. The timing repair
of the layout then takes SLVT cells on the paths where LVT does not suffice,
and no other step places them.

Setup repair aims 35 ps over the clock in the partitions and 30 ps at the
top. An aim of 20 ps left the lanes' level loops and the input ports under
the release margin after the global route. Hold repair may spend setup
down to 20 ps in the partitions and 15 ps at the top. The input ports carry
both the worst setup and the worst hold paths, because their registers are
clocked before the mean arrival at the slow corner and after it at the fast
one. The partitions repair hold once more on the routed extraction to 12 ps,
which is the 5 ps that sign-off must show, 5 ps for the via resistance that
the flow's extraction leaves out and 2 ps for the reference registers (see
`Port budgets`_). The broadcaster's flit pins stand between its two northern
register files (25.7 to 42.6 um of its width), off the macros, because pins
over a macro drew their nets along the top row of gcells over its corner.

Power rises with the clock. Release 1.3 drew 127.01 mW at 1.0625 GHz,
119.5 pJ per cycle, and 150 mW at 1.2 GHz is 125.0 pJ per cycle, so the
larger and faster cells may cost at most 4.6% more energy per cycle. The grid
was derived for a bank of 38.8 mW (see `Power grid and IR drop`_). Release
1.3's bank (24.41 mW) would draw about 27.6 mW at 1.2 GHz if all of its power
scaled with the clock, so the grid of release 1.3 is kept, and the sign-off's
static drop check judges each level.

Paths and crossings
^^^^^^^^^^^^^^^^^^^

The long wires from the port strips to the channel registers (edges 0 and 1
in `Pipeline and latency`_) must fit in 833 ps. The stage that section allows
on all 20 paths would make the latency 8 and is not open to this grade.

The crossings' bound of one core period follows the period to 833 ps, and a
ring period of 4.0 ns holds 4.8 periods of ``clk``. The station proofs,
which assume 4 or 5 rising edges of ``clk`` between two of ``ring_clk``, hold
for this grade.

The top's port budgets stay 470 ps in ns and the core chains' scan ports
have a budget of their own in mode ``func`` (see `Port budgets`_). Global
routing must end with no overflow at any level, which closes release 1.3's
last tracks over at the partitions.

The staleness bound, the credit loops and the refresh pacing are counted in
cycles and stand as derived. In time they shorten with the period: 320 cycles
are 267 ns at 833 ps.

Release 1.3's metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3's patches are part of ``rtl/`` and ``tb/``, and its ECO
configurations and its two ECO edit scripts leave the tree. Releases 1.3 and
earlier build from their own commits. The spare cells, their table, the
metal-only stage (``flow/metal.tcl``) and the mask comparison
(``scripts/gds_layers.py``) stay for the next metal-only change of this grade,
which starts from the layouts of release 1.4.
