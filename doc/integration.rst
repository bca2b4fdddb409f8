Mallet-CSB integration
======================

Mallet-CSB is delivered as one hard block, ``mallet_csb``, which the chip
places once at the centre of the die between its four pipes. It is placed
unrotated, with pipes 0 and 1 to the north and pipes 2 and 3 to the south. Its
ports, formats and registers are specified in *Mallet-CSB interface*, and its
floorplan is derived in *Mallet-CSB design plan*, section "Floorplan".

Outline and orientation
-----------------------

The outlines and positions below are those of the layouts of release 1.0. A
position is the lower-left corner of the placed partition, in um from the
lower-left corner of the top.

============== ============ ================== ================= ============
Level          Instance     Outline (um)       Position (um)     Orientation
============== ============ ================== ================= ============
``mallet_csb`` top          322.056 x 247.86   set by the chip   R0
``csb_bank``   ``u_bank0``  133.488 x 67.5     32.976, 169.056   R0
``csb_bank``   ``u_bank1``  133.488 x 67.5     177.264, 169.056  R0
``csb_bank``   ``u_bank2``  133.488 x 67.5     32.976, 11.34     MX (DEF FS)
``csb_bank``   ``u_bank3``  133.488 x 67.5     177.264, 11.34    MX (DEF FS)
``csb_bcast``  ``u_bcast``  68.364 x 68.58     242.352, 89.376   R0
============== ============ ================== ================= ============

Banks 2 and 3 are mirrored about the x-axis, so the pin edge of every bank
faces the horizontal band through the middle of the die. The broadcaster is
placed in that band under bank 1, with its east edge in line with the east
edge of the bank column and its centre one placement row (0.27 um) below the
middle of the band. The band is therefore open from the west column to the
spine. The port register strips along the north and south edges, the spine
between the bank columns, the channels above and below the broadcaster and
the east column are about 10.8 um wide. The west column, which holds ring
station 0 and the ring and scan wiring of the west edge, is 32.4 um wide. The
core is inset 0.54 um from the die edge.

Pins
----

Every signal pin of every level lies on the die edge, on M5 along the north and
south edges and on M4 along the west and east edges. The floorplan step writes
the exact order of each level into ``pin_order.txt``, one pin a line with its
edge and its position along that edge in um. Positions count from the west end
of the north and south edges and from the south end of the west and east edges.
The file is shipped with the views and is the reference for pin and bump
planning. Bus bits run from bit 0 upwards, west to east or south to north. The
positions below are those of the layouts of release 1.0.

In the tables, an event link group is ``valid``, ``queue``, ``delta``,
``credit`` and ``ready`` of that link, in this order.

Top (``mallet_csb``)
^^^^^^^^^^^^^^^^^^^^

======== ========= ========= ===========================================================
Edge     From (um) To (um)   Pins, in order
======== ========= ========= ===========================================================
north    36.492    157.452   pipe 0: ``enq0_*``, ``deq0_*``, ``upd0_valid``, ``upd0_flit``
north    179.196   308.796   pipe 1: ``enq1_*``, ``deq1_*``, ``upd1_valid``, ``upd1_flit``
south    36.492    157.452   pipe 2: ``enq2_*``, ``deq2_*``, ``upd2_valid``, ``upd2_flit``
south    168.636   175.068   ``clk``, ``rst_n``
south    179.196   308.796   pipe 3: ``enq3_*``, ``deq3_*``, ``upd3_valid``, ``upd3_flit``
west     0.780     11.148    scan chains 42 to 55 (``u_bank3``)
west     15.228    24.300    scan chains 28 to 41 (``u_bank2``)
west     80.460    120.396   scan chains 64 to 71 (top), ``scan_en``
west     123.516   135.804   ``ring_out_valid``, ``ring_out_data``
west     138.060   140.940   scan chains 56 to 63 (``u_bcast``)
west     142.620   167.820   scan chains 72 to 79 (top)
west     173.676   195.852   ``ring_in_valid``, ``ring_in_data``, ``ring_clk``,
                             ``ring_rst_n``
west     222.972   233.340   scan chains 0 to 13 (``u_bank0``)
west     236.748   247.116   scan chains 14 to 27 (``u_bank1``)
east                         none
======== ========= ========= ===========================================================

The pins of each pipe lie over the bank of that pipe, so its links and update
output run straight into the block. ``clk`` and ``rst_n`` enter at the foot of
the spine. The west edge is listed from south to north. Each scan chain takes
two neighbouring pins, ``scan_in[k]`` and then ``scan_out[k]``, in the order
of the chains. Each ring and scan group stands level with the partition pins
that it feeds: the ring outputs with those of the broadcaster, the ring inputs
with those of bank 0, and the chains of banks 0 and 2 and of the broadcaster
with their scan pins. Banks 1 and 3 have their ring and scan pins on the spine,
so their chains stand level with the port strips, along which their wires run
east. The top's own chains take the rest of the band. The north edge carries
362 pins, the south edge 364 and the west edge 293.

Bank (``csb_bank``)
^^^^^^^^^^^^^^^^^^^

The bank is drawn with its pin edge to the south. In ``u_bank2`` and
``u_bank3`` that edge faces north, and the west edge runs from north to south.

======== ========= ========= ===========================================================
Edge     From (um) To (um)   Pins, in order
======== ========= ========= ===========================================================
south    3.900     129.564   ``in0_*``, ``in1_*``, ``in2_*`` (each ``valid``, ``queue``,
                             ``delta``, ``credit``), ``clk``, ``rst_n``, ``bank_id``,
                             ``in3_*``, ``in4_*``, ``chg_credit``, ``chg_valid``,
                             ``chg_queue``, ``chg_level``, ``ready``
west     3.036     64.476    ``ring_in_valid``, ``ring_in_data``, ``ring_clk``,
                             ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data``,
                             ``scan_en``, ``scan_in``, ``scan_out``
======== ========= ========= ===========================================================

Broadcaster (``csb_bcast``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

======== ========= ========= ===========================================================
Edge     From (um) To (um)   Pins, in order
======== ========= ========= ===========================================================
north    18.684    49.644    ``flit_valid``, ``flit_data``, ``ready``
west     2.508     13.260    ``chg2_valid``, ``chg2_queue``, ``chg2_level``, ``chg2_credit``
west     16.524    52.044    ring and scan pins, in the order of the bank
west     55.308    66.060    ``chg0_*``, as ``chg2_*``
east     2.508     13.260    ``chg3_*``, as ``chg2_*``
east     55.308    66.060    ``chg1_*``, as ``chg2_*``
south    32.460    35.868    ``clk``, ``rst_n``
======== ========= ========= ===========================================================

Clocks
------

``clk`` comes from the core clock tree of the chip and ``ring_clk`` from a
separate source with no fixed phase to ``clk``. In mode ``func``, ``clk``
runs at 833 ps (941 ps in release 1.3) and ``ring_clk`` at 4.0 ns. In mode
``shift`` both run at 10 ns with ``scan_en`` high.

============== ============================== ==============================
Level          ``clk`` pin                    ``ring_clk`` pin
============== ============================== ==============================
``mallet_csb`` south edge at 168.636 um, M5   west edge at 195.516 um, M4
``csb_bank``   south edge at 69.996 um, M5    west edge at 27.996 um, M4
``csb_bcast``  south edge at 32.460 um, M5    west edge at 32.124 um, M4
============== ============================== ==============================

The top builds one tree for each clock from its pin and balances the
partitions on the clock latency of their timing views. The figures below come
from ``make measure`` on the layouts of release 1.0. They are taken in flat
timing of all levels with extracted parasitics, the top after its ECO stage, in
mode ``func``, from the top's clock pins. The run writes
``build/measure/clock_arrival.log``, ``clock_arrivals_slow.tsv`` and
``clock_arrivals_fast.tsv``. The flat timing report of the same run
(``flat_timing.txt``) gives the means over the top's own registers.

The insertion delay is the mean arrival over every register of the block. The
top's sign-off and its hand-off views see only the top's own registers, so its
port budgets count from the register nearest the mean over those, which lies
within 7 ps of the insertion delay.

============ ============= ============= ============= =============
Clock        Slow, every   Slow, top's   Fast, every   Fast, top's
             register      registers     register      registers
============ ============= ============= ============= =============
``clk``      261.1 ps      258.4 ps      160.1 ps      158.4 ps
``ring_clk`` 205.3 ps      212.2 ps      131.1 ps      133.3 ps
============ ============= ============= ============= =============

The slow corner is SS at 0.63 V and 100 C, the fast corner FF.

Arrival at the port registers, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 10 16 10

   * - Port registers
     - Clock
     - Slow range
     - Slow offset
     - Fast range
     - Fast offset
   * - top, all ports
     - ``clk``
     - 251.3 to 278.0
     - 17.0
     - 151.0 to 175.7
     - 15.6
   * - top, all ports
     - ``ring_clk``
     - 194.8 to 213.3
     - 10.4
     - 122.6 to 138.3
     - 8.5
   * - ``u_bank0`` to ``u_bank3``
     - ``clk``
     - 252.7 to 278.0
     - 17.0
     - 153.4 to 175.7
     - 15.6
   * - ``u_bank0`` to ``u_bank3``
     - ``ring_clk``
     - 194.2 to 212.8
     - 11.1
     - 121.9 to 139.0
     - 9.2
   * - ``u_bcast``
     - ``clk``
     - 258.1 to 265.9
     - 4.9
     - 156.5 to 163.3
     - 3.6
   * - ``u_bcast``
     - ``ring_clk``
     - 204.9 to 206.9
     - 1.6
     - 132.1 to 134.1
     - 3.0

The offset is the largest distance of a port register's arrival from the
insertion delay. The registers behind the top's scan and reset ports include
partition registers, which are counted with the top's ports. Every port
register, and every top register at a partition pin, must lie within 5% of the
period or 30 ps of the insertion delay, whichever is larger (41.7 ps for
``clk`` at 833 ps and 200 ps for ``ring_clk``). All 404 groups of that run, in
both modes, pass the bound of its period (47.1 ps at 941 ps). The chip's
registers on the links, the update outputs and the ring must see their clock
one insertion delay after the block's clock pin for the outside budgets below
to hold as given.

Port budgets
------------

Every event, update, reset and ring port is registered inside the block, except
the 31 constant bits 46 to 16 of each ``upd<p>_flit``, which are driven as zero
without a register. Budgets are maximum input and output delays outside the
level, counted from the insertion delay. Minimum delays are 0 at every port.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 10 fF.

=========================================================== ============ =========
Top ports, mode ``func``                                    Clock        Budget
=========================================================== ============ =========
event inputs (``enq<p>_*``, ``deq<p>_*``)                   ``clk``      470 ps
credit and ready outputs                                    ``clk``      470 ps
update outputs (``upd<p>_valid``, ``upd<p>_flit``)          ``clk``      470 ps
``rst_n``                                                   ``clk``      470 ps
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``               ``ring_clk`` 1,600 ps
``scan_in`` and ``scan_out``, core chains                   ``clk``      208 ps
``scan_in`` and ``scan_out`` bits 13, 27, 41, 55, 63, 79    ``ring_clk`` 1,600 ps
=========================================================== ============ =========

The top's budgets are given in ps and not as a share of the period, because
the chip keeps its floorplan and its wires to the pipes between the grades.
At 833 ps that leaves 363 ps inside the block. The core chains' scan ports
have a budget of their own in mode ``func``, 208 ps (a quarter of the
period), at every level. In that mode the chain ends carry nothing that is
captured, because the scan multiplexers pass functional data and the chip's
test logic takes the scan outputs in mode ``shift`` alone. The scan outputs
are wired from the last register of a partition's chain to the west edge
with no register in the top, and the longest of them (``scan_out[54]``, from
bank 3) had +71.6 ps at 941 ps and would have about -36 ps at 833 ps with
470 ps outside.

An event link keeps its full rate with up to 3 register stages added to its
round trip in the chip, because its 8 credits cover a loop of 5 cycles
(*Mallet-CSB design plan*, section "Credit loops").

The partition budgets follow from the registers at both ends of every path
between a partition and the top. The logic at each end does not shrink with
the period, and the port registers stand up to 35 ps from the mean clock
arrival, so each end keeps 30% of the period (250 ps at 833 ps, against
235 ps in release 1.3) for its register and the logic next to it. The top's
wiring between two partitions gets the rest (333 ps). Seen from inside a
partition, 70% of the period lies outside, so its budgets are 583 ps against
``clk`` (706 ps at 941 ps in release 1.3). ``rst_n`` is the exception,
because it reaches each partition from the top's port without a register, so
its outside holds the chip's 470 ps and the top's wire of up to 240 um from
the foot of the spine. The partition keeps a quarter of the period (208 ps)
to its reset register, which leaves the top's wire 155 ps (625 ps outside the
partition). The ring ports keep a quarter of ``ring_clk`` (1,000 ps) at each
end, which leaves 3,000 ps outside. The scan ports of the core chains have
208 ps outside, as at the top.

============== ========================================================== ============ =========
Level          Ports, mode ``func``                                       Clock        Budget
============== ========================================================== ============ =========
``csb_bank``   ``in<s>_*``, ``chg_*``, ``ready``, ``bank_id``              ``clk``      583 ps
``csb_bank``   ``rst_n``                                                  ``clk``      625 ps
``csb_bank``   scan bits 0 to 12                                          ``clk``      208 ps
``csb_bank``   ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, scan bit 13 ``ring_clk`` 3,000 ps
``csb_bcast``  ``chg<b>_*``, ``flit_*``, ``ready``                         ``clk``      583 ps
``csb_bcast``  ``rst_n``                                                  ``clk``      625 ps
``csb_bcast``  scan bits 0 to 6                                           ``clk``      208 ps
``csb_bcast``  ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, scan bit 7  ``ring_clk`` 3,000 ps
============== ========================================================== ============ =========

In mode ``shift`` every port of every level has 5,000 ps, half the shift
period. Two timing exceptions apply. At every level, paths between the clock
domains, which meet only in the ring stations, have a maximum delay of one
functional core period (833 ps) in both modes, with clock latency ignored and
no hold check. ``bank_id`` is tied in the top and never changes, so its paths
into ``ring_clk`` get one ring period (4,000 ps) with clock latency ignored.

Flat timing
^^^^^^^^^^^

``make measure`` also links the routed netlists of every level, the top's
after its ECO stage, each with its own extracted parasitics, and times both
modes with the committed constraints and propagated clocks. The worst slacks
on the layouts of release 1.2 at 941 ps (run 15), which release 1.3 keeps,
are below, in ps, with the port budgets counted from the top's own registers,
as the top's sign-off and its views count them. No path has negative slack.
Release 1.4's flat figures are given with its targets (*Mallet-CSB*, section
"Targets and results").

===== ====== ===== =====
Mode  Corner Setup Hold
===== ====== ===== =====
func  slow   25.3  20.2
func  fast   233.5 10.1
shift slow   702.9 20.2
shift fast   823.1 10.1
===== ====== ===== =====

Counted from the mean over every register, partitions included, hold at the
fast corner reads 8.1 ps and setup at the fast corner 231.4 ps; the other
figures are equal. The worst setup path lies inside ``u_bank0`` and the worst
hold path inside ``u_bank2``. On paths across partition boundaries the worst
setup is 71.6 ps (a bank's input-queue register into the top's
``scan_out[54]``) and the worst hold 13.3 ps (a bank's change output into the
top's change stage). The top's flow repairs to 6 ps of hold, and to 10 ps on
its routed extraction, and to 10 ps of setup slack, and the partitions are
built with 20 ps of setup margin.

Timing views and exceptions
---------------------------

The Liberty view of each level is a timing model extracted from its routed
database. An input port has setup and hold checks against the clock pin of the
registers that capture it, and an output port has clock-to-output arcs from the
clock of the registers that drive it. No view has an arc from one port to
another. The views are written in mode ``func`` with ``scan_en`` held at 0, so
``scan_en`` has no arc.

The model leaves out every path exception that has ``-to`` or ``-through``. No
constraint of the block uses ``-through``. The slow views of all three levels
were written again from the release 1.0 databases, once with the committed
constraints and once with every exception removed. The two files of each level
are the same, and equal to the view shipped in release 1.0.

Every port of every view is checked against the clock of its budget, except
``bank_id`` of the bank. Its budget is on ``clk``, but it is captured only by
the ``ring_clk`` register ``station``, which holds the bank's station number
for its ring station. The top ties ``bank_id`` of every bank to its bank
number, and it must never change while the bank runs, so the bank's views are
written with a false path from it and carry no arc for it at all. The
exceptions between the two clocks therefore change no arc of any view. The
crossings inside the ring stations run from register to register within one
level, so they appear in no view, and the sign-off of each level and flat
timing cover them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 8 20 20 10

   * - Exception
     - Constraints
     - Left out of the view
     - Arcs affected
     - View at those arcs
     - Open item
   * - ``set_max_delay 833 -ignore_clock_latency -from clk -to ring_clk``
     - ``csb_clocks.tcl``, every level and mode
     - yes
     - none, because ``bank_id`` has no arc in the views
     - not changed
     - no
   * - ``set_max_delay 833 -ignore_clock_latency -from ring_clk -to clk``
     - ``csb_clocks.tcl``, every level and mode
     - yes
     - none
     - not changed
     - no
   * - ``set_false_path -hold -from clk -to ring_clk``
     - ``csb_clocks.tcl``, every level and mode
     - yes
     - none, because ``bank_id`` has no arc in the views
     - not changed
     - no
   * - ``set_false_path -hold -from ring_clk -to clk``
     - ``csb_clocks.tcl``, every level and mode
     - yes
     - none
     - not changed
     - no
   * - ``set_max_delay 4000 -ignore_clock_latency -from bank_id[*] -to ring_clk``
     - ``csb_bank.func.sdc``
     - yes
     - none, because ``bank_id`` has no arc in the views
     - not changed
     - no
   * - ``set_max_delay 10000 -ignore_clock_latency -from bank_id[*] -to ring_clk``
     - ``csb_bank.shift.sdc``
     - yes, the views are written in mode ``func``
     - none
     - not changed
     - no
   * - ``set_false_path -from bank_id[*]``
     - ``csb_bank.views.sdc``, bank views only
     - no
     - setup and hold of ``bank_id[1:0]`` to ``ring_clk``, bank views
     - no arc, so no path from ``bank_id`` is timed on the views
     - no

Release 1.1's bank views had setup and hold arcs from ``bank_id``. The setup
arcs turned the bound of one ring period into an ordinary ``ring_clk`` setup
check, and their values were the delay inside the bank less the bank's own
``ring_clk`` insertion delay, which a maximum delay with
``-ignore_clock_latency`` does not count. Timed on a test top in which a
``clk`` register drove ``bank_id``, the views passed 47.9 ps (slow) and
29.4 ps (fast) more than the bank's routed netlist with its extracted
parasitics: they were optimistic. No timed path of release 1.0 or 1.1 ended
at them, because the top ties ``bank_id``; the views of ``mallet_csb``, which
the chip reads, had no arc that the exceptions changed.

From release 1.2 the false path of ``csb_bank.views.sdc`` removes those arcs
and leaves every other arc of the bank's views as it is, which suits an input
that never changes. The bank's own sign-off still times ``bank_id`` into
``station`` under the bound of its functional constraints.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and synchronous, each to its own
clock, so the chip must assert and release each one synchronously to that
clock. Either can be asserted alone, for at least one cycle of its clock. At
power-up both must be asserted, and ``rst_n`` must still be sampled low at
least three ``clk`` cycles after the first ``ring_clk`` edge that samples
``ring_rst_n`` low. A station's core side leaves an acknowledged access only
once the ring side's request has fallen, so a core reset that ends earlier can
leave a station waiting on a request of the power-up state.

Core reset
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Interval
     - Block
     - Sender of each event link
   * - from the first ``clk`` edge that samples ``rst_n`` low until ``rst_n``
       is sampled high
     - ``ready`` of every link low, the core domain cleared, ``valid``
       ignored, no credit pulse
     - hold its credit count at 0, discard every delta that it has not sent,
       and its pipe treats its egress queues as empty
   * - reset sweeps, from the cycle after ``rst_n`` is sampled high (128
       cycles in each bank, 64 in the broadcaster)
     - ``ready`` still low and no event taken. Flits follow the
       broadcaster's sweep on every cycle, from sequence number 0. A ring
       access to a level still in reset or sweep completes with status 2.
     - as above
   * - after the last sweep
     - ``ready`` high, then 8 credit pulses on consecutive cycles from the
       cycle after it rises
     - count the pulses and present one event for each credit held

A pipe that keeps counting its old queue contents across a core reset leaves an
offset in the counters that nothing in the block can remove. The ring keeps
running through a core reset. A ring access that a station's core side had
executed and acknowledged before a core reset completes with its result, so a
read may return a value from before the reset.

Each ingress pipe keeps its table of levels from the update and refresh records
and checks the sequence number and CRC of every flit. At a core reset it sets
every level of its table to 0. Refresh records, sent in slots with nothing
pending as ``REFRESH_GAP`` allows, restore an entry that a lost flit left wrong
(see `Refresh and table writes`_).

Ring reset
^^^^^^^^^^

A ring reset drops every word on the ring and leaves the core domain and all
counting unchanged. An access that a station had taken is either completed in
the core domain or dropped, and its word is not returned. Each station then
confirms with its core side, by a flush handshake, that no access is left, and
returns status 2 to every request for itself until the flush has finished. This
takes a few ring cycles. The master may send in the first ``ring_clk`` cycle
after the reset, since every station takes the word that arrives at the first
edge that samples ``ring_rst_n`` high.

Refresh and table writes
------------------------

Every record that a pipe takes costs it a write to its lookup table.
``REFRESH_GAP`` of station 5 (G below) sets how many of those writes refresh
takes, and so how long an entry that a lost flit left wrong stays wrong. The
rules are given in *Mallet-CSB interface*, section "Refresh". A pipe must
budget, on top of the update records, for up to four refresh records in any
4 x (G + 1) consecutive flits, and these four can arrive in consecutive cycles.
The gap never holds back an update record.

With no level change pending, the gap gives the following, with times at
833 ps:

====== ========================== ================================
G      Refresh records            Recovery from a lost flit
====== ========================== ================================
0      in every flit              256 cycles (0.21 us)
1      4 in every 8 flits         512 cycles (0.43 us)
3      4 in every 16 flits        1,024 cycles (0.85 us)
15     4 in every 64 flits        4,096 cycles (3.41 us)
255    4 in every 1,024 flits     65,536 cycles (54.6 us)
====== ========================== ================================

From any moment, every group is refreshed at the update outputs within the
recovery time of its gap plus 12 cycles, the path from a slot to the outputs.
From release 1.3, G resets to 3 on a core reset, so a pipe takes at most four
refresh records in any 16 flits until software writes ``REFRESH_GAP``. A ring
reset leaves G as it stands. In releases 1.1 and 1.2 G reset to 0, which kept
the flit stream of release 1.0, and a write of 0 gives that stream in release
1.3 too. With ``CONTROL[0]`` at 0 there is no refresh at all, and an entry that
a lost flit left wrong stays wrong until its queue changes level again.

Register ring
-------------

A word enters at ``ring_in_*`` and passes the stations in this order before it
leaves at ``ring_out_*``. Each station takes two ``ring_clk`` cycles, and an
access to a bank profile also waits for a lane.

======== ================================ ==========================
Station  Level                            Instance
======== ================================ ==========================
0        ``mallet_csb``                   top
1 to 4   ``csb_bank`` 0 to 3              ``u_bank0`` to ``u_bank3``
5        ``csb_bcast``                    ``u_bcast``
6, 7     none, words return with status 0
======== ================================ ==========================

The ring master sends every request with status 0 and a tag, and matches the
completed words to its requests by the tag. It must leave empty slots on the
ring, because a station returns each completed word in the first slot in which
no word arrives. The master acts on the returned status as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - Status
     - Cause
     - Master
   * - 1
     - done
     - takes the read data from bits [31:0]
   * - 3
     - busy, the station held another access and did not execute this one
     - sends the same word again with status 0
   * - 2
     - error while the level was in core reset or sweep, or before the flush
       after a ring reset had finished
     - sends the word again once ``ready`` is high or the flush has finished
   * - 2
     - error at any other time (unmapped address, read-only register, value
       out of range)
     - takes it as final

A master that waits for each completed word before it sends the next never sees
status 3. After a ring reset the words on the ring are lost, and a write that
must be known to have taken effect is read back.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at every level. The static drop of each
rail is shared out between the levels, because the drops along the path from
bump to cell add. The limit is 2.0% for the top, 0.5% inside each partition and
2.5% for the top and a partition together. The drop in the package and the
bumps belongs to the chip.

Partitions
^^^^^^^^^^

The supply pins of each partition are its horizontal M6 straps. The table
gives them as built in the layouts of release 1.0, with the lower edge of
each strap in the partition as drawn.

============================== ============================ ============================
Grid                           ``csb_bank``                 ``csb_bcast``
============================== ============================ ============================
supply pins                    M6, horizontal, x 0.54 to    M6, horizontal, x 0.54 to
                               132.948 um                   67.824 um
strap width                    0.576 um                     0.576 um
pitch of each net              4.32 um                      4.32 um
``VDD`` straps                 15, y = 2.424 + 4.32 k um    16, y = 2.424 + 4.32 k um
``VSS`` straps                 16, y = 1.752 + 4.32 k um    16, y = 1.752 + 4.32 k um
vertical straps inside         M5, 0.12 um at 2.16 um       M5, 0.216 um at 2.16 um
cell rails                     M1 and M2, 0.018 um          M1 and M2, 0.018 um
macro rails                    M4, joined to the M5 straps  M4, joined to the M5 straps
============================== ============================ ============================

Each partition is analysed with ideal supplies on its own M6 pins, with 1.5 mW
for each 128x64 macro and 1.0 mW for each 64x64 macro. Because the macros have
typical views only, the drops are estimates. The table gives the sign-off runs
of release 1.0 (commit f1539dc) at 941 ps. The top is fed from the bumps
described below, and its analysis loads each partition at the middle of its
supply straps with the power of the partition's own run.

====================== ========= ========= =========
Level                  Limit     ``VDD``   ``VSS``
====================== ========= ========= =========
``csb_bank``           0.5%      0.341%    0.370%
``csb_bcast``          0.5%      0.326%    0.285%
``mallet_csb``         2.0%      1.768%    1.285%
top and bank           2.5%      2.109%    1.655%
top and broadcaster    2.5%      2.094%    1.570%
====================== ========= ========= =========

Top
^^^

The top's grid carries the power of the whole block on M8 and M9, and its
supply pins are its M9 straps. Over each partition, M7 stripes join the top's
M8 straps to every M6 supply strap of the partition that they cross. The table
gives the grid as built in the layouts of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Layer
     - Straps
     - Extent and joints
   * - M9
     - vertical, 1.8 um, 5.64 um pair pitch
     - over the whole core, supply pins of the block. Joined to every M8
       strap that they cross by V8 arrays of 5 x 16 cuts.
   * - M8
     - horizontal, 0.608 um, 3.24 um pair pitch
     - every pair over the partitions, every other pair (6.48 um) outside
       them
   * - M7
     - vertical, 0.544 um, VDD and VSS 0.4 um apart
     - over the partitions only, a pair at both edges of each free M7 band,
       0.2 um from the reserved stripes. Joined to every crossing partition
       M6 strap of the same rail by V6 arrays of 7 x 7 cuts, and to the M8
       straps by V7 arrays of 8 x 7 cuts.
   * - M5
     - vertical, 0.12 um, 2.16 um pair pitch
     - outside the partitions, for the top's cells. Joined to the M8 straps by
       via stacks, except where the M7 pad of a stack would touch a reserved
       stripe.
   * - M1, M2
     - cell rails, 0.018 um
     - joined to the M5 straps

With pairs at both edges of every free band, no point of a partition's M6
straps lies more than about 2.5 um from a joint of its rail. The chip feeds the
grid from bumps of each rail 50 um apart over the outline. Each bump enters
the static analysis as a pad group of feed points 16 um long on the top's M9
straps, which ``scripts/bump_sources.py`` writes from the routed top into
``signoff/mallet_csb.power.toml``. ``make measure`` takes the sum of the top's
drop and each partition's for each rail.

M7 reservation
--------------

The chip keeps a third of the M7 tracks over the whole outline for its own
pipe-to-pipe buses. They lie in 26 vertical stripes, each 4.096 um wide at a
pitch of 12.288 um, over the full height of the top. Stripe k (0 to 25) starts
at x = 1.284 + 12.288 k um, so the last one ends at x = 312.580 um. Routing
blockages keep the top's M7 wires out of the stripes. The M7 joint stripes of
the top's grid stand 0.2 um from them, and the via stacks from the top's M5
straps are left out where their M7 pad would touch a stripe. The chip may
route over the block on M7 in the stripes only, and on no layer below. M8 and
M9 carry the grid of the block.

The LEF abstract of the top obstructs M7 only in the 27 bands between and
beside the stripes, so the stripes are open to the chip's router as shipped.

Spare cells and metal-only changes
----------------------------------

Every level carries groups of spare gates for a later change in the metal
layers alone: the bank 18 groups, the broadcaster 7 and the top 78, each of
ten cells on one tie cell (``NAND2x1``, ``NOR2x1``, ``INVx1``, ``INVx2``,
``BUFx2``, ``AOI22x1``, ``AO22x1``, ``XOR2x1`` and ``AND2x2``, all RVT, with
their inputs on a ``TIELOx1`` and their outputs open). They stand on a 20 um
grid over the standard-cell area, none under a macro, in a macro halo, over a
partition or in the top's channels, and are named ``spare_<group>_<kind>``.
The run record *Spare cells of release 1.2* lists each cell with its place,
as ``make spare-table`` writes it from the layouts. Their outputs
drive nothing, so they appear in no view and in no timing path. The cell
figures of each level are given with and without them.

A metal-only change connects spare inputs and outputs in place of the tie
and of existing wires, on routed databases of the levels, and leaves every
cell where it stands. There are no spare flip-flops: a change that needs a new
register is not a metal-only change and takes a new layout of its level. A
changed partition changes its views, so the top must be timed again on them,
and a change at a partition's edge also needs the top's wires to follow.

Release 1.3
^^^^^^^^^^^

Release 1.3 is the first metal-only change. It changes two reset values and
nothing else, and the chip takes it as new metal and via masks on the base
layers of release 1.2. Every cell of every level stands where it stood.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Change
     - Files for the chip
   * - ``mallet_csb``
     - ``ID`` reads 0x43534202
     - new GDS, netlist, parasitics and Liberty views; LEF, pins and
       constraints as in release 1.2
   * - ``csb_bcast``
     - ``REFRESH_GAP`` resets to 3
     - new GDS, netlist, parasitics and Liberty views; LEF and pins as in
       release 1.2
   * - ``csb_bank``
     - none
     - the files of release 1.2

The low byte of ``ID`` is the function revision, so software can tell the
releases apart:

=============== ===============
Release         ``ID``
=============== ===============
1.0, 1.1, 1.2   0x43534201
1.3, 1.4, 1.5   0x43534202
=============== ===============

The masks that differ from release 1.2 are M1 to M6 and V1 to V5, at the
broadcaster and at the top. The top's M7 to M9, every via and metal layer
of the bank, and every base layer of every level are those of release 1.2.
``make masks`` compares the layouts layer by layer and fails where a base
layer differs.

The broadcaster took three spare cells (``spare_2_inv1``, ``spare_2_mux`` and
``spare_5_mux``) and the top two (``spare_54_xor2`` and ``spare_65_xor2``).
Left for a later change are all 18 groups of the bank, 60 spare gates in the
broadcaster's 7 groups and 700 in the top's 78. The run record *Spare cells of
release 1.3* lists every spare cell with its place and marks those in use, as
``make spare-table`` writes it from the layouts of release 1.3. A further
metal-only change of the 941 ps grade starts from the release 1.3 layouts,
built from its own commit, and one of the 1.2 GHz grade from the release 1.4
layouts and the spare table of its release run.

1.2 GHz grade (release 1.4)
---------------------------

Release 1.4 is a faster grade of release 1.3. It runs ``clk`` at 833 ps
(1.2 GHz) in mode ``func`` at SS 0.63 V 100 C, with the function, the
floorplan and the ports of release 1.3, and every level is laid out anew.
The chip takes its files in place of release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Item
     - 941 ps grade (release 1.3)
     - 1.2 GHz grade (release 1.4)
   * - ``clk`` in mode ``func``
     - 941 ps (1.0625 GHz)
     - 833 ps (1.2 GHz)
   * - timing views and hand-off SDC
     - at 941 ps
     - at 833 ps
   * - partition budgets on ``clk``
     - 706 ps
     - 583 ps
   * - crossing bound between the clocks
     - 941 ps
     - 833 ps
   * - top's scan ports of the core chains, mode ``func``
     - 470 ps
     - 208 ps (a quarter of the period)
   * - power at the workload, TT, top with its partitions
     - 127.01 mW (run 18)
     - at most 150 mW
   * - GDS, netlist, parasitics and Liberty views
     - release 1.2's layouts with the metal-only change
     - new layouts, with SLVT cells on critical paths
   * - ``ID``
     - 0x43534202
     - 0x43534202

Power rises with the clock. The bound of 150 mW allows 125.0 pJ per cycle,
4.6% more than release 1.3's 119.5 pJ.

The following stay as in release 1.3, so the chip's verification and
software carry over:

* the outline, the pins and their order, the partition places, the macro
  places, the power grids and supply pins, and the M7 reservation,
* the function at every port, cycle for cycle: the latency of 7 at all 20
  (bank, link) pairs, the 8 credits of each link, the timing of ``ready``, the
  flit stream and its sequence, the refresh pacing and ``REFRESH_GAP``'s
  reset value of 3,
* the top's port budgets, 470 ps on ``clk`` and 1,600 ps on ``ring_clk``
  outside the block, apart from the scan ports above,
* ``ring_clk`` at 4.0 ns, the shift clocks at 10 ns, the clock uncertainties
  and the derates.

Both grades read ``ID`` as 0x43534202, so software can't tell them apart by
``ID``. The views of a grade must go with the netlist and GDS of the same
grade. Release 1.3's views time release 1.3's cells at 941 ps, and release
1.4's views describe other cells at 833 ps, so a mixed set gives timing that
matches neither layout.

Port changes of release 1.5
---------------------------

Release 1.5 is release 1.4 with three faults at the ring and link ports
mended, on the same floorplans, outlines, pins and pin order, and at the same
periods. Every level is laid out anew. The chip takes its files in place of
release 1.4's, and its ports differ from release 1.4's (and 1.3's) in these
cycles only:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port behaviour
     - Releases 1.3 and 1.4
     - Release 1.5
   * - credit pulse of an event that leaves the link's buffer at once
     - third ``clk`` edge after the port register sampled the event (a loop
       of 6 cycles, full rate with up to 2 added sender stages)
     - second edge (a loop of 5 cycles, full rate with up to 3 added stages)
   * - word at ``ring_in`` in the first ``ring_clk`` cycle after a ring reset
     - dropped, at the top's ring input and at each partition's
     - taken: a request returns with status 2 or 1, any other word passes
   * - ring access acknowledged by a station's core side shortly before a
       core reset
     - could be captured again after the reset, and the completed word could
       carry a mix of the old result and of status 2 with zeros
     - completes with its result
   * - words leaving ``ring_out`` during a ring reset
     - the word in the top's return register left once more after the first
       edge that sampled ``ring_rst_n`` low
     - none

A pipe's sender that counts credits is unaffected, since it takes each pulse
when it comes. The partitions' ``rst_n`` budget is 625 ps outside in place of
583 ps (`Port budgets`_), and each partition takes ``ring_rst_n`` into its
station without a register. ``ID`` still reads 0x43534202, so software can't
tell release 1.5 from release 1.3 or 1.4 by ``ID``.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/<level>/``. It takes the routed databases as they stand in
``build/<level>/`` and the sign-off runs in ``build/signoff/<level>/``, and
starts no stage of the flow. A missing or empty input stops it, and so does a
GDS older than its DEF or than the layout of a partition, or a sign-off
extraction older than the DEF. The LEF and Liberty views are written again
from the database, the SDC files are generated, the SPEF files are the
sign-off run's, and the GDS, netlist and pin order are copied. The top's views
all come from its database after the ECO stage, and those of the partitions
from their final database. ``make signoff`` builds every level from a clean
checkout to GDS and views, runs the checks and writes the hand-off. In release
1.4 the files of every level come from its database in ``build/<level>/`` and
its own sign-off run. In release 1.3 the bank's files came from its release
1.2 database, and those of the broadcaster and the top from their ECO
databases in ``build/eco/<level>/`` and their ECO sign-off runs. The manifest
of each level says which release its files belong to. The chip needs the views
of ``mallet_csb``. Those of the partitions allow flat timing across the
hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``<level>.gds``
     - routed layout merged with the layouts of the cells and partitions. The
       register-file macros have no layout and stay empty cells.
   * - LEF
     - ``<level>.lef``
     - abstract with signal and supply pins. It obstructs the layers that the
       level uses over its whole outline (M1 to M6 for a partition, M1 to M9
       for the top), except the top's M7, which is obstructed only between
       the reserved stripes.
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - timing model of the routed level with its parasitics, written with one
       corner loaded in each session, from the functional constraints without
       the driving cells. The top's models are written on the partitions'
       Liberty views of the same hand-off.
   * - netlist
     - ``<level>.v``
     - routed gate netlist with scan, without fill cells and without supply
       connections
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - parasitics of the routed level as the sign-off run extracted and timed
       them. The kit has one set of extraction rules, so one extraction
       serves both corners and the two files are the same.
   * - SDC
     - ``constraints/<level>_<corner>.<mode>.sdc`` for the corners ``slow``
       and ``fast`` and the modes ``func`` and ``shift``
     - constraints of one mode at one corner, in a file that reads no other
   * - pin order
     - ``pin_order.txt``
     - pins of each edge in order, with their positions
   * - manifest
     - ``manifest.rst``
     - every file with its source, stage, corner and size, the sha1 sum of
       the database, the notes on the views and the slack of the hand-off
       check

Each hand-off SDC is written by ``scripts/handoff_sdc.tcl`` from the committed
constraints of its mode and the files that they source. It holds the clocks,
which are propagated, the uncertainties, derates, driving cells and loads, the
case analysis, the exceptions and the port delays, every value a number in ps
or fF, and it keeps the comments of the committed files, the reason for every
exception among them. The committed constraints count the port budgets from
the register nearest the mean clock arrival over the level's registers,
through a procedure of the sign-off command. The hand-off SDC takes that
register's arrival at its corner, as the sign-off run chose it, into each port
delay. An input adds the late arrival to ``-max`` and the early arrival to
``-min``, and an output takes both off. The arrival differs between the
corners, so each corner has its own file. ``make handoff`` then times every
level on the files of its hand-off folder alone, the netlist, SPEF and SDC,
with the kit's and the macros' Liberty and, at the top, the partitions' views
of the hand-off. It compares the worst setup and hold slack of each mode,
corner and path group with the sign-off run's, and fails on a difference of
more than 2 ps or on a figure that it can't find. On release 1.0 no figure of
the three levels differs by more than 0.4 ps. The SPEF has to be the sign-off
run's own extraction for this, since the flow's extraction leaves out the
resistance of the vias and moves the slack by up to 6.1 ps. ``make
handoff-cases`` shows the check failing on the bank's hand-off with the setup
uncertainty of ``clk`` raised to 40 ps. The check times the inputs of one
gate that share a net one by one, as the sign-off does. A timer that times
them as switching together reads more delay on such arcs: synthesis builds
two-input AND-OR terms as AO32 cells with A2 and A3 on one net, and on the
bank's clock-crossing logic of release 1.2 such a timer read 9.3 ps more on
one of them and the clock-crossing bounds 3.8 ps tighter at 941 ps (722.7 ps
of slack against 726.5).
The register-file macros have
typical timing models only, which every corner reads with a derate of 10%.
Every view and figure that rests on them is an estimate, which covers the
Liberty of every level, the slack of any path through a macro, and power and
drop.

Release history
---------------

A release is built by ``make signoff`` on a checkout of its commit with
``build/`` empty. Releases 1.2 and 1.4 lay every level out anew on the
floorplans of release 1.1, with the same outlines, pins, pin order, macro
places and power grids, and at the top the same partition places and
channels.

Release 1.0
^^^^^^^^^^^

Commit f1539dc. Every level was laid out from its sources and signed off
(run 8). The later commits up to 3449bdd change only CI, the floorplan check,
the records and the README.

Release 1.1
^^^^^^^^^^^

Commit 475b49f. Release 1.1 added refresh pacing to the broadcaster, laid in
by an ECO of its release 1.0 layout (run 9), with self-contained hand-off
constraints, tests for the surviving mutants of release 1.0 and the measured
sizes in the plan. It took the bank's and the top's layouts from release 1.0,
so its own commit builds release 1.0 first (``make base``).

Release 1.2
^^^^^^^^^^^

Commit ade4d75 (runs 11 to 15). A first release run from ff374f3 (run 13)
left the broadcaster's area goal and the bank's hand-off timing open. Release
1.2 differs from release 1.1 in:

* the RTL. Every register file's read and write clock and every group of
  eight or more flip-flops with one load enable are gated through
  ``csb_clock_gate``, with the whole load condition as the enable and a
  registered superset where the exact enable settles too late (*Mallet-CSB
  design plan*, section "Clock gating"). The function, the testbench and its
  figures are unchanged.
* the layouts. Every level is laid out anew from its sources, with spare cells
  at every level (`Spare cells and metal-only changes`_), scan chains ordered
  by clock gate, hold repaired on the routed extraction at every level, M6
  derated by 0.10 in the partitions, the register files' gates placed at
  their macro pins, and in the broadcaster those gates clocked from a driver
  of their own beside the tree's root (*Mallet-CSB design plan*, section
  "Register file clocks").
* the bank's views, which carry no arc from ``bank_id`` (`Timing views and
  exceptions`_).

The pin, macro and grid scripts are those of release 1.1, and the
partitions' LEF files are written by the same script, which obstructs every
occupied layer over the whole outline, so no rule required a change to them.
They were not compared file by file with release 1.1's, whose build was not
kept.

Release 1.3, 941 ps grade
^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 55f1f82. Its release run (run 18) was made from
b6b8a2e, and the commits between change only the README and the records. A
first release run from 64243bd (run 17) signed off every level but stopped at
the hand-off.

Release 1.3 is the metal-only change of release 1.2 described under `Spare
cells and metal-only changes`_. Its tree built release 1.2 of every level from
``rtl/`` and the release 1.2 flow, applied ``eco/rtl.patch`` and
``eco/tb.patch`` to copies of the sources and laid the change into the routed
databases of the broadcaster and the top in ``build/eco/<level>`` (*Mallet-CSB
design plan*, section "Metal-only change (release 1.3)"). The bank's files are
those of release 1.2. From release 1.4 the two patches are part of ``rtl/``
and ``tb/`` and the ECO configurations have left the tree, so release 1.3
builds from its own commit only.

Release 1.3 closed the following:

* ``REFRESH_GAP`` resets to 3 and ``ID`` reads 0x43534202, in the
  specification, the reference model, these notes and a patch of the RTL that
  changes the two constants.
* The change was laid into the routed release 1.2 layouts of the broadcaster
  and the top by a scripted ECO stage (``flow/metal.tcl``). It took the
  nearest unused spare cell of each kind by query, an inverter and two AO22 in
  the broadcaster and two XOR2 at the top, rerouted only the 8 and 7 nets
  whose pins changed, and added, removed, resized or moved no cell (run 16).
  Release 1.2's layouts, rebuilt by release 1.3's tree, are equal to release
  1.2's recorded ones.
* Each ECO level had its own sign-off configuration, frozen against a copy of
  its release 1.2 DEF, proved equal to the patched RTL's synthesis, and with
  release 1.2's margins and power within 1% of release 1.2 as goals. The worst
  paths into the changed D inputs had at least +217.0 ps of setup and
  +69.7 ps of hold in the flow's timing (run 16).
* The masks M1 to M6 and V1 to V5 differ at the broadcaster and the top, and
  every base layer, V0 and every layer of the bank are equal. The broadcaster
  merged into the top's GDS is its ECO GDS (``make masks``, whose bad case
  with one moved cell fails).
* The testbench reads ``ID`` and ``REFRESH_GAP`` after core and ring resets,
  checks the pacing of each bank's first refresh records after a core reset
  with no write and after writes of 0 and 255, and writes a gap of 0 at the
  start of the figure runs.
* Of release 1.2's surviving mutants, the top's 108 is caught by a new test,
  and the top's 7 and 103 and the bank's 100 are proved equivalent
  (*Mallet-CSB design review*, section "Surviving mutants of release 1.2").
* CI applied the patches and ran the design and bench checks of both ECO
  configurations.

The recorded run ended in SIGNOFF PASS at ``csb_bank`` (28 checks),
``csb_bcast_eco`` (29) and ``mallet_csb_eco`` (30), and the release bars,
which allow nothing open, passed with 29, 30 and 31 checks. The pending list
held ``route_overflow`` (see `Known limitations`_). The figures of run 18 are
below, with those of release 1.2 (run 15) where they differ. Setup is at SS
and 941 ps with 5% OCV, power at the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Release 1.3 (run 18)
   * - events per cycle, staleness, latency
     - 7.967 events per cycle, staleness 268 (workload) and 289 (directed) at
       ``REFRESH_GAP`` 0 and 289 at gap 3, latency 7 at each of the 20 (bank,
       link) pairs
   * - setup, bank, broadcaster, top, flat
     - +19.5, +21.7, +49.6 and +25.3 ps (release 1.2: +19.5, +22.5, +49.6,
       +25.3)
   * - hold at SS and FF
     - +5.2, +8.3, +6.3 ps and flat +10.1 ps from the top's registers, as in
       release 1.2
   * - power
     - 24.41, 19.22 and 127.01 mW, the top with its partitions (release 1.2:
       24.41, 19.40, 127.18)
   * - cell area without spare cells
     - 3,454.4, 1,615.5 and 3,997.1 um2, those of release 1.2, against its
       goals of 5% under release 1.1 (3,481.2, 1,616.1 and 4,301.0 um2,
       against release 1.1's 3,664.4, 1,701.2 and 4,527.4). Spare cells add 16.80, 6.53
       and 72.78 um2.
   * - metal-only change
     - no cell added, removed, resized or moved at the broadcaster and the top,
       8 and 7 nets rerouted, the bank's GDS release 1.2's
   * - static IR drop
     - bank 0.202%, broadcaster 0.186%, top 1.11% (VDD) and 0.75% (VSS),
       summed 1.32% (VDD) and 0.93% (VSS)
   * - DRC and LVS
     - no rule beyond a stock block's at any level, net trace clean
   * - global route over derated capacity
     - top 0, bank 1 and broadcaster 1 track (release 1.1: 138 and 18), as in
       release 1.2 (runs 14 and 15). Detailed routing clean at every level.
   * - synthesized cells
     - 17,735, 8,574 and 18,078, the broadcaster and the top from release
       1.3's RTL, whose layouts keep release 1.2's cells
   * - outlines
     - 9,010, 4,688 and 79,825 um2, those of release 1.1
   * - SLVT share
     - 3.88%, the bank counted four times
   * - hand-off against sign-off
     - within 0.1 ps (bank), 0.5 ps (broadcaster) and 0.1 ps (top)
   * - lines, branches and mutants
     - 100% and 100% at every level, mutants 100%, 100% and 96.7%, control
       95%, 100% and 95% (bank, broadcaster, top)

The latency run prints one line for each bank and link, and every line reads
7 to 7 cycles: banks 0 to 3 from ``enq0`` to ``enq3``, and bank b from
``deq``\ b. The directed staleness run aims a level change at the cycle after
its group's scanner slot, with the other 63 groups of that mirror macro
pending and the change queues full at full event load, and measures 289
cycles. The plan's bound of 301 cycles counts the change queues and change
buffer as full (32 cycles), which the credit loop never allows, so the
measured path spends 24 cycles there.

Release 1.4, 1.2 GHz grade
^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 3e7bf91, release run 21 from
3e7bf91. Release 1.4 lays every level out anew at 833 ps on
release 1.3's floorplans (`1.2 GHz grade (release 1.4)`_). Run 19 times
release 1.3's layouts at 833 ps, and run 20 records the layout attempts of
this grade.

Release 1.5
^^^^^^^^^^^

Commit d581790, release run 22 from the same commit. Release 1.5 mends three
faults of release 1.4 at the ring and link ports (`Port changes of release
1.5`_) and lays
every level out anew on release 1.4's floorplans. The RTL differs from release
1.4's in ``csb_ring_station``, ``csb_top_link``, ``mallet_csb``, ``csb_bank``
and ``csb_bcast`` (``make release-rtl``).

Known limitations
-----------------

* The last global route ends 1 track over its derated capacity at the bank
  and at the top and 6 at the broadcaster, on gcell edges whose other layers
  have free tracks, and detailed routing resolves them with no violation
  (pending item ``route_overflow``). The requirement of no overflow is missed.
  The router ends its rounds once every edge left over has free tracks. Eight
  attempts on release 1.4's layouts (M6 without derating, every layer at
  0.20, 0.22 and 0.15 on the last route, a last route without timing, room
  made around the cells at each edge over, placement aimed at 0.9 of routing
  capacity, a lower placement density, the broadcaster's flit pins off its
  register files) each left 1 or 2 tracks at edges that moved from run to run
  (run 20), and small changes of the netlist move the count as well. No check
  of the sign-off command judges global-route overflow.
* The figure runs write a gap of 0 at their start without waiting, and the
  first refresh records are paced at gap 3 until the write lands (96 fewer
  refresh flits at the workload than in release 1.2). This put the
  broadcaster's power of release 1.3 0.9% under release 1.2's, near the 1%
  bound of its ECO goal.
* The testbench's check of the first refresh records after a core reset
  expects nothing pending in a bank's first 3 x (G + 1) slots. This holds for
  the reset value 3, since the links become ready about 128 cycles after the
  reset. A much larger reset value needs the check moved later.
* The reference model starts its slot order at bank 0, while the design's
  first flit after a reset carries a slot of bank 1. Its tests do not compare
  bank order, and a comparison flit by flit would be one bank out.
* The mask comparison compares shapes as drawn, not merged, so a shape cut in
  two or moved to another level of the hierarchy counts as a change. It can
  fail a metal-only change wrongly, never pass a changed base layer. A layer
  that the kit's layer map does not name (31/0 in the bank) counts as a base
  layer.
* In release 1.3 the second AO22 of the broadcaster stands 16.8 um from its
  register and the top's XORs about 20 um from theirs, as the spare grid of
  20 um allows.
* The proof of the top's mutant 7 rests on the wiring from the bank's arbiter
  to its input block and from the top's channel to the bank, which was read
  and not proved, and every Yosys and ABC proof starts from zeros.
* M6 is derated by 0.10 in the partitions, against 0.25 on the other layers,
  because over the register files it is the only free horizontal layer.
* CI does not synthesize the top, whose synthesis reads the partitions' views
  from their full layouts. ``make signoff`` does.
* Three of the four survivors of release 1.2's mutants check change no output
  of the block and stay survivors, because the check's own proof does not
  settle them. ``tests/surviving_mutants_equivalent.py`` proves them on this
  tree (*Mallet-CSB design review*, section "Surviving mutants of release
  1.2"). The bank's mutant 100 and the top's mutant 103 are the station and
  register mutants of release 1.0 drawn again. The top's mutant 7 clocks slot
  0 of one input queue of bank 3 on the falling edge of ``clk``, which shows
  only when a lane's queue of 4 entries takes a fifth event, and the 4
  credits of the top's channel never allow that. A source of ``csb_bank``
  that ignores its credits would see it. The fourth survivor, the top's
  mutant 108, fails the ``core_reset`` run, since the testbench fills every
  input queue between core resets.
* Of the four proved mutants of release 1.0, only the top channel's is proved
  by the equivalence tool. The bank's station and register mutants, on the
  sources of release 1.1 and again on this tree, and the top's mutant 7 are
  proved with Yosys and ABC, because the equivalence tool left them without
  an answer. The station proofs hold only with 4 or 5 rising edges of ``clk``
  between two of ``ring_clk``. 4.0 ns and 833 ps give 4.8 periods of ``clk``
  in one of ``ring_clk``, and 941 ps gave 4.25.
* The bank's register block and the broadcaster's high-water counters are not
  gated.
* Layouts of nearly equal flows differ by several ps of setup, so a small
  change to the flow can take a level under the release's margins again. In
  release 1.3 the bank's hold at FF (+5.2 ps) stood just over its margin and
  the broadcaster's cell area (1,615.5 um2) 0.6 um2 under its goal. The top's
  own hold at FF fell from +8.3 ps (run 13) to +6.3 ps on the broadcaster's
  new views.
* The broadcaster's register files are clocked 34 to 47 ps ahead of its
  registers at SS, which their input paths (over 400 ps of setup) and read
  data (over 170 ps of hold) absorb. These figures were measured on release
  1.2's layouts at 941 ps, where the same paths at 833 ps would have 108 ps
  less setup. A change that shortens those margins further must
  look at it again. The bank's register files stay beside the leaves.
* Power and static drop rest on the register-file macros' typical-only views
  and the power per macro that the limits give, so they are estimates. The
  analysis of the top loads each partition at the middle of its supply
  straps.
* The deck runs on 165 of the top's 825 windows of 10 um.
* The two register-file wrappers repeat their clock gate instances, since
  each is a module of its own size, and the hold mend and the buffer recovery
  of the flow each have a small slack procedure of their own.
* Releases 1.3, 1.4 and 1.5 read the same ``ID``, so only the files that
  the chip was built with tell which release it carries.
* The top's port budgets stay 470 ps in ns, which leaves 363 ps inside the
  block at 833 ps, and the core chains' scan ports in mode ``func`` have a
  budget of their own, 208 ps (a quarter of the period), since the scan
  outputs' wires from bank 3 to the west edge no longer fit 363 ps.
* Counted from the mean clock arrival over every register, partitions
  included, flat hold at the fast corner reads lower than from the top's own
  registers, on which the port budgets are defined.
