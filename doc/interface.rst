Mallet-CSB interface
====================

Mallet-CSB keeps the depth of the 4,096 egress queues of a four-pipe switch and
sends a 3-bit congestion level for each queue to the four ingress pipes. This
document gives what is seen at the ports and in the ring-visible registers of
every level, fully enough to verify the block from its ports.

Conventions
-----------

All core ports are synchronous to the rising edge of ``clk``. The ring ports
are synchronous to ``ring_clk``. Every output is driven from a register and
every input is sampled by a register, at every level. Queue numbers are global
(12 bits) at the enqueue ports and in update flits. Bits [11:10] of a global
queue number select the bank and bits [9:0] are the queue within the bank.
Deltas are two's complement, in 256-byte cells.

Top ports (``mallet_csb``)
--------------------------

In the table, p is the pipe, 0 to 3. Pipes 0 and 1 are on the north edge and
pipes 2 and 3 on the south edge.

========================= ====== ======== ==================================================
Port                      Dir    Width    Description
========================= ====== ======== ==================================================
``clk``                   in     1        core clock, 833 ps (941 ps up to release 1.3)
``rst_n``                 in     1        core reset, active low, synchronous to ``clk``
``enq<p>_valid``          in     1        enqueue event valid
``enq<p>_queue``          in     12       global queue number
``enq<p>_delta``          in     12       signed depth change
``enq<p>_credit``         out    1        one pulse for each credit returned
``enq<p>_ready``          out    1        the link accepts events and grants credits
``deq<p>_valid``          in     1        dequeue event valid
``deq<p>_queue``          in     10       queue of bank p
``deq<p>_delta``          in     12       signed depth change
``deq<p>_credit``         out    1        one pulse for each credit returned
``deq<p>_ready``          out    1        the link accepts events and grants credits
``upd<p>_valid``          out    1        update flit valid
``upd<p>_flit``           out    128      update flit
``ring_clk``              in     1        register ring clock, 4.0 ns
``ring_rst_n``            in     1        ring reset, active low, synchronous to ``ring_clk``
``ring_in_valid``         in     1        ring word valid
``ring_in_data``          in     64       ring word
``ring_out_valid``        out    1        ring word valid
``ring_out_data``         out    64       ring word
``scan_en``               in     1        scan shift enable
``scan_in``               in     80       scan chain inputs
``scan_out``              out    80       scan chain outputs
========================= ====== ======== ==================================================

Event links
-----------

Each pipe has an enqueue link and a dequeue link, eight links in all. An
enqueue event names a global queue, so it can go to any bank. A dequeue event
of pipe p names a queue of bank p.

An event is transferred in every cycle in which ``valid`` is sampled high while
``ready`` is high. There is no handshake per event. Flow control is by credits:
each link has 8 credits, and the sender may present one event for each credit
that it holds. A credit is returned by a one-cycle pulse on ``credit``. The
block returns at most one credit per cycle, so a returned credit may be delayed
when several buffer entries of a link are freed in one cycle. Without such a
delay, the pulse for an event that leaves the link's buffer at once comes at
the second ``clk`` edge after the edge at which the port register sampled the
event. A sender that registers its credit input and its event output then
sees a loop of 5 cycles, and the 8 credits carry one event per cycle with up
to 3 more register stages in the chip's wiring of the link.

``ready`` is a level. It falls at the first ``clk`` edge at which ``rst_n`` is
sampled low and stays low until the core reset has ended and every bank and the
broadcaster have finished their reset sweeps. After ``ready`` rises, the block
grants the 8 credits of the link as 8 pulses on consecutive cycles, starting in
the cycle after ``ready`` rises. While ``ready`` is low the block ignores
``valid`` and sends no credit pulse.

The sender must hold its credit count at zero while ``ready`` is low. Because
the block's counters start from zero after a core reset, the sender must also
discard every delta that it has not sent, and the pipe must treat its egress
queues as empty from the moment ``ready`` falls. A sender that keeps counting
old queue contents across a core reset leaves a permanent offset in the
counter, which the ring cannot correct.

An event presented without a credit while ``ready`` is high is dropped if the
link's buffer is full and counted in the link's drop counter. Events of one
link to one queue are applied in the order in which they were presented.

Latency
^^^^^^^

Latency is counted from the ``clk`` edge at which the top's port register
samples the event to the edge at which the counter macro samples the write of
the new count. Without contention it is exactly 7 cycles for every link, every
bank and both event types.

Events that meet
^^^^^^^^^^^^^^^^

======================================================= ===========================================================
Case                                                    Outcome
======================================================= ===========================================================
events to one queue from one link                       applied in link order
events to one queue from different links                order is free, the final depth is the sum of all deltas
events to both queues of one counter word, any spacing  both counts are exact, neither write disturbs the other
ring profile write and an event to the same queue       order is free, the profile and the depth are both kept
dequeue counted before its enqueue                      the counter goes negative and the level is 0
======================================================= ===========================================================

Counters and levels
-------------------

Each queue has a 19-bit signed depth counter, so a counter holds -262,144 to
262,143. An event adds its delta without clamping. A sum outside that range is
replaced by the nearest end of the range, and the bank's saturation counter
counts it.

Each bank holds ``PROFILES`` threshold profiles (4 in this build). Profile p has
seven 18-bit thresholds ``THRESHOLD[p][0..6]`` and an 18-bit hysteresis
``HYSTERESIS[p]``. Each queue has a 4-bit profile number, 0 after reset.

The level of a queue is computed from its new depth D, its last level L and its
profile's thresholds T0 to T6 and hysteresis H. A negative depth counts as 0.

* R is the number of thresholds Ti with D >= Ti.
* F is the number of thresholds Ti with D + H >= Ti.
* If R >= L, the new level is R. Otherwise the new level is the smaller of L and F.

So a level rises as soon as the depth reaches a threshold, and falls only when
the depth is below the lower threshold of the level by more than the
hysteresis. The thresholds need not be ascending, since the count is taken
over all seven. After a reset every threshold is 262,143 and every hysteresis
is 0, so a level stays 0 until software loads the profiles, unless the counter
is saturated at 262,143.

The level is computed again for a queue at every event, at every ring write or
read of its profile, and at every step of a requantize sweep. A new level that
differs from the last level is stored as the last level and sent to the
broadcaster as a level change.

Requantize sweep
^^^^^^^^^^^^^^^^

A ring write of any threshold or hysteresis of a bank starts a requantize sweep
in that bank. The sweep passes a zero-delta step through the lanes for each of
the bank's 1,024 queues, so queues that receive no events also take the level
that the new thresholds give. Another threshold or hysteresis write during a
sweep restarts it from queue 0. Sweep steps take a share of the lanes in
round-robin order with the event inputs, so a sweep ends within about 1,600
cycles under full event load. ``STATUS`` shows whether a sweep is running.

Update flits
------------

The four update outputs carry the same flit in the same cycle. Once every
reset sweep has finished, ``upd<p>_valid`` is high in every cycle. Because this
build sends one record in each flit, bits [46:16] of every flit are zero, and
the block drives them as constants without a register.

Flit format
^^^^^^^^^^^

========== ====== ==========================================================
Bits       Width  Field
========== ====== ==========================================================
[127:120]  8      sequence number, 0 for the first flit after a core reset
[119]      1      kind, 0 for an update record, 1 for a refresh record
[118:16]   103    records, from bit 118 downwards, then zeros
[15:0]     16     CRC over bits [127:16]
========== ====== ==========================================================

The sequence number increases by one for each flit and wraps from 255 to 0.

A record starts with the group number (8 bits), then the change mask (16 bits),
then 3 bits of level for each set bit of the mask, in ascending order of the
queue index within the group. A group is 16 queues with consecutive global
numbers, so group g holds queues 16g to 16g+15 and mask bit i stands for queue
16g+i. A record is 27 to 72 bits long. The first record starts at bit 118 with
the most significant bit of its group number. A record whose change mask is 0
ends the list, so the receiver reads records until the mask is 0 or fewer than
27 bits remain. This build sends exactly one record in each flit, or none.

An update record carries the levels of the queues of its group that changed
since the group was last sent. A refresh record has the mask 0xFFFF and carries
all 16 levels of its group. A flit with no record (mask 0) is sent in a slot
whose bank has nothing pending and whose refresh is disabled or held back by
``REFRESH_GAP`` (section "Refresh"). It has the kind bit set.

CRC
^^^

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an
initial value of 0xFFFF, no reflection and no final inversion. It is computed
over the 112 bits [127:16] taken from bit 127 downwards. The check value of
this CRC over the ASCII string ``123456789`` is 0x29B1.

Staleness
^^^^^^^^^

A level change reaches all four update outputs within 320 cycles of the counter
write that made it, while the bank's change rate stays within the broadcaster's
ceiling of 0.75 changes per cycle. The bound holds for every value of
``CONTROL`` and ``REFRESH_GAP``. Above the ceiling the bank's lanes stall and
the event links stall through their credits, and no change is lost, but the
block then accepts fewer events than the pipes offer and a change waits in the
bank before its counter write. The requirement that every level change reaches
all four update outputs within 320 cycles under sustained full event load is
therefore missed once more than three events in eight change a level.

Refresh
^^^^^^^

Flits serve the four banks in turn. The flit with sequence number s is a slot
of bank (s + 1) mod 4, and a record in it is always of a group of that bank.
The slot is decided 12 cycles before its flit reaches the update outputs, one
slot in each cycle. A slot carries an update record when a group of its bank
holds level changes not yet sent, except that a group sent in the bank's
previous slot waits one slot more. Otherwise it carries a refresh record of the
bank's next group in order, which walks the 64 groups of the bank round and
round, or no record. The walk skips a group that was sent in the bank's
previous slot.

Refresh is paced for each bank by ``REFRESH_GAP`` (G below). After a slot of
bank b that carries a refresh record, the next G slots of bank b carry no
refresh record. These slots carry an update record where one is pending,
exactly as with G = 0, so update records keep their priority. A slot with
nothing pending carries a refresh record when refresh is enabled
(``CONTROL[0]`` = 1) and the bank's last refresh record came G + 1 or more of
its slots earlier, and no record otherwise. With G = 0 every slot with nothing
pending carries a refresh record, as in release 1.0.

A core reset sets G to 3 and counts every bank as refreshed in the slot before
its first. The first three slots of each bank therefore carry no refresh
record, and its fourth slot is the first that can carry one. On an idle switch
with refresh enabled, the flits with sequence numbers 0 to 11 after a core
reset carry no record, and flits 12 to 15 carry the refresh records of groups
64, 128, 192 and 0 (group 0 of banks 1, 2, 3 and 0). The pattern then repeats
every 16 flits with the next group of each bank. A ring reset leaves G as it
is. Before release 1.3 a core reset set G to 0, and the first slot of every
bank could carry a refresh record.

While G keeps one value, a pipe sees the following:

* Each bank's slots carry at most one refresh record in any G + 1 of them, so
  at most four of any 4 x (G + 1) consecutive flits carry a refresh record.
  The four can be consecutive. After a core reset, for example, the four banks
  count from the same turn of slots, and while nothing is pending they refresh
  in four consecutive flits out of every 4 x (G + 1).
* With no level change pending, each bank refreshes in every (G + 1)-th of its
  slots, and the refresh records of one group leave 256 x (G + 1) cycles apart.
  From any moment, every group is read for a refresh within 256 x (G + 1)
  cycles and reaches the update outputs after the path from its slot.
  A table entry that a lost flit left wrong is put right within 256 x (G + 1)
  cycles of that flit, which is 65,536 cycles at G = 255.

Across a write of G, the spacing between two refresh records of one bank
follows the value in force at the slot of the second.

A write of ``CONTROL`` or ``REFRESH_GAP`` that station 5 executes in cycle t
acts on the slots decided from cycle t + 1. The slot decided in cycle t,
whichever bank it serves, still uses the old value. Each bank compares its
count with the value in force at each of its slots, so a new G takes effect
from the next slot of every bank, and a lower G can allow a refresh record at
once.

Register ring
-------------

The ring runs on ``ring_clk``. A word enters at ``ring_in`` and passes through
six stations in this order before it leaves at ``ring_out``.

======== =====================
Station  Level
======== =====================
0        ``mallet_csb``
1 to 4   ``csb_bank`` 0 to 3
5        ``csb_bcast``
======== =====================

Ring word
^^^^^^^^^

========= ====== =================================================
Bits      Width  Field
========= ====== =================================================
[63:61]   3      station
[60]      1      1 for a write, 0 for a read
[59:58]   2      status
[57:48]   10     tag, returned unchanged
[47:32]   16     register address
[31:0]    32     write data, or read data in the completed word
========= ====== =================================================

======= =========================================================
Status  Meaning
======= =========================================================
0       request, not yet executed
1       done
2       error (unmapped address, read-only register, value out of
        range, core in reset or reset sweep, ring reset recovery)
3       busy, the station held another access and did not execute
        this one
======= =========================================================

A write stores the register's field and ignores the data bits above it,
except at ``REFRESH_GAP``.

The master sends a word with status 0. A word whose station field names
another station, or whose status is not 0, passes through a station unchanged.

A station that takes a request removes it from the ring, so its slot leaves
the station empty. It executes the access in the core domain and puts the
completed word, with status 1 or 2 and any read data, into the first slot in
which no word arrives at the station. While it holds an access, it passes
every further request for itself with status 3 and does not execute it. The
master repeats a busy word. The master must leave empty slots so that
completed words can be returned, and a master that waits for each completed
word before it sends the next never sees status 3. Station 6 and 7 do not
exist, and words for them come back with status 0.

Each station takes two ``ring_clk`` cycles. An access to a bank profile waits
for a lane and can take longer.

Station 0 registers (``mallet_csb``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== =============== ====== ============ ==============================================
Address         Name            Access Reset        Contents
=============== =============== ====== ============ ==============================================
0x0000          ``ID``          RO     0x43534202   [31:8] 0x435342 (ASCII ``CSB``), [7:0]
                                                    function revision
0x0001          ``LINK_READY``  RO     0            [3:0] ``enq<p>_ready``, [7:4] ``deq<p>_ready``
0x0010 + p      ``ENQ_DROPS``   RW     0            events of ``enq<p>`` dropped for lack of a
                                                    credit, 16 bits, saturating, a write clears
0x0014 + p      ``DEQ_DROPS``   RW     0            the same for ``deq<p>``
=============== =============== ====== ============ ==============================================

``ID`` reads as follows in each release.

============== ============ =================
Release        ``ID``       Function revision
============== ============ =================
1.0 to 1.2     0x43534201   0x01
1.3            0x43534202   0x02
============== ============ =================

Station 1 + b registers (``csb_bank`` b)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================= ====================== ====== ========= ===============================================
Address           Name                   Access Reset     Contents
================= ====================== ====== ========= ===============================================
0x0000 + q        ``QUEUE[q]``           RW     0         write [3:0] the profile number of queue q
                                                          (below ``PROFILES``, else error); read [18:0]
                                                          depth, [21:19] last level, [25:22] profile
0x1000 + 8p + i   ``THRESHOLD[p][i]``    RW     0x3FFFF   i = 0 to 6, [17:0]
0x1000 + 8p + 7   ``HYSTERESIS[p]``      RW     0         [17:0]
0x2000            ``STATUS``             RO     0         [0] reset sweep done, [1] requantize sweep
                                                          running, [12:8] ``PROFILES``
0x2001            ``SATURATIONS``        RW     0         sums replaced by an end of the range,
                                                          16 bits, saturating, a write clears
================= ====================== ====== ========= ===============================================

A read or write of ``QUEUE[q]`` passes through the lane of queue q like an
event with a delta of 0, so it also computes the level again. A write
computes the level with the new profile. The completed
word of a read gives the counter, level and profile after that step. A
threshold or hysteresis address of a profile at or above ``PROFILES`` is
unmapped.

Station 5 registers (``csb_bcast``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=========== =============== ====== ======= ============================================
Address     Name            Access Reset   Contents
=========== =============== ====== ======= ============================================
0x2000      ``CONTROL``     RW     0x1     [0] refresh enable
0x2001      ``STATUS``      RO     0       [0] reset sweep done
0x2002      ``CHANGES``     RO     0       level changes received, 32 bits, wraps
0x2003      ``FLITS``       RO     0       flits sent, 32 bits, wraps
0x2004      ``REFRESH_GAP`` RW     3       [7:0] slots of a bank without refresh after
                                           each of its refresh records
=========== =============== ====== ======= ============================================

A write of ``REFRESH_GAP`` with any of bits [31:8] set, a value above 255,
completes with status 2 and changes nothing. A read returns the value in bits
[7:0] and zeros above. Section "Refresh" gives the use of both refresh
registers.

Resets
------

The two resets are independent. Each is synchronous to its own clock and
active low.

Core reset
^^^^^^^^^^

A core reset alone puts every register of the core domain in its reset state,
and each register of the station tables at its reset value, thresholds,
hysteresis, ``CONTROL``, ``REFRESH_GAP`` and counters included. It drops every
event in the block. Refresh is then paced at a gap of 3 until software writes
``REFRESH_GAP`` (section "Refresh"). Each bank writes zeros into all 128 words
of its four counter macros (128 cycles) and the broadcaster into all 64 words
of its four mirror macros (64 cycles). These sweeps start in the cycle after
``rst_n`` is sampled high. ``ready`` of every link stays low until all sweeps
have finished, and the first update flit follows the broadcaster's sweep.

The ring keeps running during a core reset. A ring access to a station whose
core side is in reset or still sweeping completes with status 2 once the core
reset has ended. Words for other stations pass. An access that the core side
had executed and acknowledged before the reset completes with its result.

Ring reset
^^^^^^^^^^

A ring reset alone drops every word on the ring, and leaves every register of
the core domain, every counter and all counting unchanged. An access that a
station had taken is either completed in the core domain or dropped, and its
word is not returned. After a ring reset each station first confirms with its
core side that no access is left, and until then it passes requests for itself
with status 2. This takes a few ring cycles. Every station leaves the reset at
the first ``ring_clk`` edge that samples ``ring_rst_n`` high, and takes the
word that ``ring_in`` presents at that edge.

Partition ports
---------------

Between the top and each partition every signal is registered at both ends,
so no combinational path crosses a partition boundary. The scan ports and the
two resets are the exceptions, which run from the top's ports to the
partitions directly. Each partition samples ``rst_n`` in a register before
using it. Its ring station and the top's take ``ring_rst_n`` as it arrives, so
that every station leaves a ring reset at the edge that samples the port
high.

``csb_bank``
^^^^^^^^^^^^

In the table, s is the source, 0 to 3 for the enqueues of pipe s and 4 for
the dequeues of the bank's own pipe. The parameter ``PROFILES`` (4 to 16) sets
the number of threshold profiles.

============================= ====== ====== ==================================================
Port                          Dir    Width  Description
============================= ====== ====== ==================================================
``clk``, ``rst_n``            in     1      core clock and reset
``ring_clk``, ``ring_rst_n``  in     1      ring clock and reset
``bank_id``                   in     2      bank number, tied in the top
``in<s>_valid``               in     1      event valid
``in<s>_queue``               in     10     queue within the bank
``in<s>_delta``               in     12     signed depth change
``in<s>_credit``              out    4      one pulse for each entry freed in lane queue m
``chg_valid``                 out    1      level change valid
``chg_queue``                 out    10     queue within the bank
``chg_level``                 out    3      new level
``chg_credit``                in     1      one pulse for each change credit returned
``ready``                     out    1      reset sweep done
``ring_in_valid``             in     1      ring word valid
``ring_in_data``              in     64     ring word
``ring_out_valid``            out    1      ring word valid
``ring_out_data``             out    64     ring word
``scan_en``                   in     1      scan shift enable
``scan_in``                   in     14     chains 0 to 12 core, chain 13 ring
``scan_out``                  out    14     as ``scan_in``
============================= ====== ====== ==================================================

Each source has one queue of 4 entries for each lane, and the lane of an event
is bits [1:0] of its queue number. The top holds 4 credits for each source and
lane after a core reset and sends an event only with a credit for its lane.
The bank holds 8 change credits after a core reset and sends a change only with
a credit.

``csb_bcast``
^^^^^^^^^^^^^

In the table, b is the bank, 0 to 3.

============================= ====== ====== ==================================================
Port                          Dir    Width  Description
============================= ====== ====== ==================================================
``clk``, ``rst_n``            in     1      core clock and reset
``ring_clk``, ``ring_rst_n``  in     1      ring clock and reset
``chg<b>_valid``              in     1      level change valid
``chg<b>_queue``              in     10     queue within bank b
``chg<b>_level``              in     3      new level
``chg<b>_credit``             out    1      one pulse for each change entry freed
``flit_valid``                out    1      update flit valid
``flit_data``                 out    128    update flit
``ready``                     out    1      reset sweep done
``ring_in_valid``             in     1      ring word valid
``ring_in_data``              in     64     ring word
``ring_out_valid``            out    1      ring word valid
``ring_out_data``             out    64     ring word
``scan_en``                   in     1      scan shift enable
``scan_in``                   in     8      chains 0 to 6 core, chain 7 ring
``scan_out``                  out    8      as ``scan_in``
============================= ====== ====== ==================================================

Each bank input has an 8-entry change buffer.

Scan chains at the top
^^^^^^^^^^^^^^^^^^^^^^

================ ====================================================
``scan_in`` bits Chains
================ ====================================================
[13:0]           ``u_bank0``
[27:14]          ``u_bank1``
[41:28]          ``u_bank2``
[55:42]          ``u_bank3``
[63:56]          ``u_bcast``
[78:64]          top core chains
[79]             top ring chain
================ ====================================================

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Each chain
holds flip-flops of one clock domain only, at most 500, and no chain holds the
first stage of a synchronizer. The scan flip-flop of the library has an
inverting output, so a chain with an odd number of flip-flops inverts its data
and one with an even number does not.
