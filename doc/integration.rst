Mallet-CSB integration
======================

Mallet-CSB is delivered as one hard block, ``mallet_csb``, which the chip
places once at the centre of the die between its four pipes. It is placed
unrotated, with pipes 0 and 1 to the north and pipes 2 and 3 to the south. Its
ports, formats and registers are specified in *Mallet-CSB interface*, and its
floorplan is derived in *Mallet-CSB design plan*, section "Floorplan".

Outline and orientation
-----------------------

The outlines and positions below are those of the layouts of commit 7891284.
A position is the lower-left corner of the placed partition, in um from the
lower-left corner of the top.

============== ============ ================== ================= ============
Level          Instance     Outline (um)       Position (um)     Orientation
============== ============ ================== ================= ============
``mallet_csb`` top          322.056 x 247.86   set by the chip   R0
``csb_bank``   ``u_bank0``  133.488 x 67.5     22.176, 169.056   R0
``csb_bank``   ``u_bank1``  133.488 x 67.5     166.464, 169.056  R0
``csb_bank``   ``u_bank2``  133.488 x 67.5     22.176, 11.34     MX (DEF FS)
``csb_bank``   ``u_bank3``  133.488 x 67.5     166.464, 11.34    MX (DEF FS)
``csb_bcast``  ``u_bcast``  68.364 x 68.58     126.864, 89.664   R0
============== ============ ================== ================= ============

Banks 2 and 3 are mirrored about the x-axis, so the pin edge of every bank
faces the horizontal band through the middle of the die, where the broadcaster
sits. The channels between the partitions and the port register strips along
the north and south edges are about 10.8 um wide, and the columns of top logic
along the west and east edges about 21.6 um. The core is inset 0.54 um from the
die edge.

Pins
----

Every signal pin of every level lies on the die edge, on M5 along the north and
south edges and on M4 along the west and east edges. The floorplan step writes
the exact order of each level into ``pin_order.txt``, one pin a line with its
edge and its position along that edge in um. Positions count from the west end
of the north and south edges and from the south end of the west and east edges.
The file is shipped with the views and is the reference for pin and bump
planning. Bus bits run from bit 0 upwards, west to east or south to north. The
positions below are those of the layouts of commit 7891284.

In the tables, an event link group is ``valid``, ``queue``, ``delta``,
``credit`` and ``ready`` of that link, in this order.

Top (``mallet_csb``)
^^^^^^^^^^^^^^^^^^^^

======== ========= ========= ===========================================================
Edge     From (um) To (um)   Pins, in order
======== ========= ========= ===========================================================
north    24.108    153.708   pipe 0: ``enq0_*``, ``deq0_*``, ``upd0_valid``, ``upd0_flit``
north    168.396   297.996   pipe 1: ``enq1_*``, ``deq1_*``, ``upd1_valid``, ``upd1_flit``
south    24.108    153.708   pipe 2: ``enq2_*``, ``deq2_*``, ``upd2_valid``, ``upd2_flit``
south    157.836   164.268   ``clk``, ``rst_n``
south    168.396   297.996   pipe 3: ``enq3_*``, ``deq3_*``, ``upd3_valid``, ``upd3_flit``
west     18.828    229.068   ``ring_in_valid``, ``ring_in_data``, ``ring_clk``,
                             ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data``,
                             ``scan_en``, ``scan_in``, ``scan_out``
east                         none
======== ========= ========= ===========================================================

The pins of each pipe lie over the bank of that pipe, so its links and update
output run straight into the block. The north edge carries 362 pins, the south
edge 364 and the west edge 293.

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
separate source with no fixed phase to ``clk``. In mode ``shift`` both run at
10 ns with ``scan_en`` high.

============== ============================== ==============================
Level          ``clk`` pin                    ``ring_clk`` pin
============== ============================== ==============================
``mallet_csb`` south edge at 157.836 um, M5   west edge at 65.628 um, M4
``csb_bank``   south edge at 69.996 um, M5    west edge at 27.996 um, M4
``csb_bcast``  south edge at 32.460 um, M5    west edge at 32.124 um, M4
============== ============================== ==============================

The top builds one tree for each clock from its pin and balances the
partitions on the clock latency of their timing views. The figures below come
from ``make measure`` on the layouts of commit 7891284, with the top before its
ECO stage. They are taken in flat timing of all levels with extracted
parasitics, in mode ``func``, from the top's clock pins. The run writes
``build/measure/clock_arrival.log`` and ``clock_arrivals.tsv``. The insertion
delay is the mean arrival over every register of the block, and the port
budgets count from it.

============ ====================== ===============
Clock        Slow (SS 0.63 V 100 C) Fast (FF)
============ ====================== ===============
``clk``      277.3 ps               170.7 ps
``ring_clk`` 218.4 ps               139.0 ps
============ ====================== ===============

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
     - 264.4 to 288.9
     - 12.9
     - 158.0 to 180.2
     - 12.7
   * - top, all ports
     - ``ring_clk``
     - 206.7 to 230.3
     - 11.9
     - 129.6 to 147.6
     - 9.4
   * - ``u_bank0`` to ``u_bank3``
     - ``clk``
     - 275.0 to 288.4
     - 11.1
     - 168.4 to 181.6
     - 10.9
   * - ``u_bank0`` to ``u_bank3``
     - ``ring_clk``
     - 208.6 to 227.8
     - 9.8
     - 131.5 to 148.1
     - 9.1
   * - ``u_bcast``
     - ``clk``
     - 267.2 to 278.4
     - 10.1
     - 163.4 to 173.8
     - 7.2
   * - ``u_bcast``
     - ``ring_clk``
     - 205.4 to 209.7
     - 13.0
     - 129.5 to 132.5
     - 9.5

The offset is the largest distance of a port register's arrival from the
insertion delay. Every port register, and every top register at a partition
pin, must lie within 5% of the period or 30 ps of the insertion delay,
whichever is larger (47.1 ps for ``clk`` and 200 ps for ``ring_clk``). All 404
groups of that run, in both modes, pass. The chip's registers on the links, the
update outputs and the ring must see their clock one insertion delay after the
block's clock pin for the outside budgets below to hold as given.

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
``scan_in`` and ``scan_out``, core chains                   ``clk``      470 ps
``scan_in`` and ``scan_out`` bits 13, 27, 41, 55, 63, 79    ``ring_clk`` 1,600 ps
=========================================================== ============ =========

An event link keeps its full rate with up to 3 register stages added to its
round trip in the chip, because its 8 credits cover a loop of 5 cycles
(*Mallet-CSB design plan*, section "Credit loops").

The partition budgets follow from the registers at both ends of every path
between a partition and the top. Each end gets a quarter of the period (235 ps
at 941 ps) for its register and the logic next to it, and the top's wiring
between them gets the rest (470 ps). Seen from inside a partition, all but its
own quarter lies outside, so its budgets are 941 - 235 = 706 ps against
``clk``. The ring ports keep the same quarter of ``ring_clk`` (1,000 ps), which
leaves 3,000 ps outside.

============== ========================================================== ============ =========
Level          Ports, mode ``func``                                       Clock        Budget
============== ========================================================== ============ =========
``csb_bank``   ``in<s>_*``, ``chg_*``, ``ready``, ``rst_n``, ``bank_id``,  ``clk``      706 ps
               scan bits 0 to 12
``csb_bank``   ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, scan bit 13 ``ring_clk`` 3,000 ps
``csb_bcast``  ``chg<b>_*``, ``flit_*``, ``ready``, ``rst_n``, scan bits  ``clk``      706 ps
               0 to 6
``csb_bcast``  ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, scan bit 7  ``ring_clk`` 3,000 ps
============== ========================================================== ============ =========

In mode ``shift`` every port of every level has 5,000 ps, half the shift
period. Two timing exceptions apply. At every level, paths between the clock
domains, which meet only in the ring stations, have a maximum delay of 941 ps
with clock latency ignored and no hold check. ``bank_id`` is tied in the top
and never changes, so its paths into ``ring_clk`` get one ring period
(4,000 ps) with clock latency ignored.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and synchronous, each to its own
clock, so the chip must assert and release each one synchronously to that
clock. Either can be asserted alone, for at least one cycle of its clock.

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
running through a core reset.

Each ingress pipe keeps its table of levels from the update and refresh records
and checks the sequence number and CRC of every flit. Refresh records, sent in
slots with nothing pending, restore an entry that a lost flit left wrong.

Ring reset
^^^^^^^^^^

A ring reset drops every word on the ring and leaves the core domain and all
counting unchanged. An access that a station had taken is either completed in
the core domain or dropped, and its word is not returned. Each station then
confirms with its core side, by a flush handshake, that no access is left, and
returns status 2 to every request for itself until the flush has finished. This
takes a few ring cycles.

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
gives them as built in the layouts of commit 7891284, with the lower edge of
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
typical views only, the drops are estimates.

============== ========= ========= ========= ===================================
Level          Limit     ``VDD``   ``VSS``   Run
============== ========= ========= ========= ===================================
``csb_bank``   0.5%      0.341%    0.371%    sign-off of ``csb_bank``, aad5d36
``csb_bcast``  0.5%      0.326%    0.285%    sign-off of ``csb_bcast``, 838c3eb
============== ========= ========= ========= ===================================

Top
^^^

The top's grid runs on M8 and M9, and its supply pins are its M9 straps. It
reaches the partitions' M6 straps by via stacks down from its straps, placed
between the reserved M7 stripes so that no stack enters a stripe. The chip
feeds it from bumps of each rail 50 um apart over the outline. Each bump enters
the static analysis as a pad group of feed points 16 um long on the top's M9
straps, which ``scripts/bump_sources.py`` writes from the routed top into
``signoff/mallet_csb.power.toml``. The sum of the top's drop and that of each
partition is taken by ``make measure`` for each rail.

M7 reservation
--------------

The chip keeps a third of the M7 tracks over the whole outline for its own
pipe-to-pipe buses. They lie in 26 vertical stripes, each 4.096 um wide at a
pitch of 12.288 um, over the full height of the top. Stripe k (0 to 25) starts
at x = 1.284 + 12.288 k um, so the last one ends at x = 312.580 um. Routing
blockages keep the top's M7 wires out of the stripes, and the via stacks of its
grid stand between them. The chip may route over the block on M7 in the
stripes only, and on no layer below. M8 and M9 carry the grid of the block.

Note that the abstract of the top at commit 7891284 covers M7 over the whole
outline, because it is written with every occupied layer obstructed. With that
abstract the stripes must be opened for the chip's router from the positions
above.

Hand-off views
--------------

``make handoff`` writes the views of each level from its routed database into
``build/handoff/<level>/``. ``make signoff`` rebuilds every level from a clean
checkout to GDS and views, runs the checks and ends with ``make handoff``. A
single level is rebuilt with ``make LEVEL=<level> gds views``, and the top
also needs ``make LEVEL=mallet_csb eco eco-gds``. The chip needs the views of
``mallet_csb``. Those of the partitions allow flat timing across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``<level>.gds``
     - routed layout merged with the layouts of the cells and partitions (the
       top after its ECO stage). The register-file macros have no layout and
       stay empty cells.
   * - LEF
     - ``<level>.lef``
     - abstract with pins, supply pins and obstructions
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - timing model of the routed level with its parasitics, written with one
       corner loaded in each session, from the functional constraints without
       the driving cells
   * - netlist
     - ``<level>.v``
     - routed gate netlist with scan, without fill cells
   * - SPEF
     - ``<level>.spef``
     - one extraction with the kit's rules, read by every corner
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``csb_clocks.tcl``
     - constraints for modes ``func`` and ``shift``
   * - pin order
     - ``pin_order.txt``
     - pins of each edge in order, with their positions

At commit 7891284 the LEF and Liberty of the top are written from its final
database, before the ECO stage, while its GDS, netlist and SPEF come after it. The SDCs count their
budgets from the mean clock arrival with a procedure of the sign-off command
(``/opt/signoff/sdc.tcl``), which must be present where they are read. Every
view and figure that rests on the register-file macros' typical-only timing
models is an estimate, which covers the Liberty of every level, the slack of
any path through a macro, and power and drop.
