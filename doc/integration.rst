Mallet-CSB integration
======================

Mallet-CSB is delivered as one hard block, ``mallet_csb``, which the chip
places once at the centre of the die between its four pipes, unrotated, with
pipes 0 and 1 to the north and pipes 2 and 3 to the south. Its outline and
floorplan are given in *Mallet-CSB design plan*, section "Floorplan", and its
ports, formats and registers in *Mallet-CSB interface*.

Edges and pin order
-------------------

The pins of each pipe lie on the half of its edge that is over the bank of that
pipe, so its links and update output run straight into the block.

========= =================================== ===================================
Edge      West half                           East half
========= =================================== ===================================
north     pipe 0 (``enq0_*``, ``deq0_*``,     pipe 1 (``enq1_*``, ``deq1_*``,
          ``upd0_*``)                         ``upd1_*``)
south     pipe 2 (``enq2_*``, ``deq2_*``,     pipe 3 (``enq3_*``, ``deq3_*``,
          ``upd2_*``)                         ``upd3_*``)
========= =================================== ===================================

The ring, scan and clock pins are placed as *Mallet-CSB design plan*, section
"Placement", gives. The east edge carries no pins.

The exact pin order of each level is written by the floorplan step into the pin
order file, ``build/<level>/pin_order.txt``, which lists the pins of each edge
in order. The file is shipped with the views and is the reference for pin and
bump planning at the chip level.

Clocks
------

``clk`` comes from the core clock tree of the chip and ``ring_clk`` from a
separate source with no fixed phase to ``clk``. In mode ``shift`` both are
driven at 10 ns with ``scan_en`` high. The periods and constraints are given in
*Mallet-CSB design plan*, section "Clocks and modes".

The port budgets (same document, section "Port budgets") are counted from the
mean clock arrival at the port registers of the block. The chip must time its
side of each link against that arrival, which the timing views include.

Resets and the senders
----------------------

``rst_n`` and ``ring_rst_n`` are active low and synchronous, each to its own
clock, so the chip must release each one synchronously to that clock. Either
can be asserted alone, for at least one cycle of its clock.

After a core reset the block must be treated as empty. The sender of each event
link has these duties:

* hold its credit count at 0 while ``<link>_ready`` is low,
* from the cycle in which ``ready`` falls, discard all deltas that it has not
  sent, while its pipe treats its egress queues as empty,
* after ``ready`` rises, count the 8 credit pulses that follow and present an
  event only for a credit that it holds.

A pipe that keeps counting its old queue contents across a core reset leaves an
offset in the counters that nothing in the block can remove. The links run at
full rate with up to 3 register stages added in their round trip, as the plan
derives in section "Credit loops".

Each ingress pipe keeps its table of levels from the update and refresh records
of the flits, and checks the sequence number and CRC of each flit. Refresh
records, sent in slots with nothing pending, restore an entry that a lost flit
left wrong.

Ring master
-----------

The ring master outside the block sends requests with status 0 and has these
duties:

* leave empty slots on the ring, because a station returns each completed word
  in the first slot in which no word arrives,
* repeat each word that comes back with status busy,
* match completed words to requests by their tag,
* repeat an access that ended with status error because the core was in reset
  or sweeping, or because a ring reset had just ended.

The simplest master keeps one access at a time for each station and waits for
its completed word before sending the next. Such a master does not see status
busy. After a ring reset, the words that were on the ring are lost, and an
access that a station had taken may or may not have been applied. A write that
must be known to have taken effect is read back.

Power feed
----------

The power grid of the block runs on M8 and M9 with supply nets ``VDD`` and
``VSS``. It assumes that the chip feeds it from bumps of each rail 50 um apart
over the outline. Each bump enters the static analysis of the block as a
pad-sized group of feed points on the M9 straps, not as a single point. With
this feed the drop inside the block stays within 2.5% per rail, shared between
the top and the partitions as *Mallet-CSB design plan*, section "Power grid and
IR drop", gives. The drop in the package and bumps belongs to the chip.

M7 reservation
--------------

A third of the M7 tracks over the whole outline is kept free for the
pipe-to-pipe buses of the chip. The free tracks lie in evenly spaced vertical
stripes, and the abstract has M7 obstructions only between them. The chip may
route over the block on M7 in the stripes only, and on no layer below. M8 and
M9 carry the grid of the block.

Hand-off views
--------------

The Makefile builds the views of each level (``mallet_csb``, ``csb_bank`` and
``csb_bcast``) from a clean checkout under ``build/<level>/``. The chip needs
those of ``mallet_csb``. The views of the partitions allow flat timing across
the hierarchy.

============ ====================================================================
View         Contents
============ ====================================================================
GDS          layout, the top merged with its partitions
LEF          abstract with pins, the M7 stripes and obstructions
Liberty      timing model for the slow (SS, 0.63 V, 100 C) and fast (FF) corners
netlist      routed Verilog netlist with scan
SPEF         extracted parasitics for each corner
SDC          constraints for modes ``func`` and ``shift``
pin order    ``build/<level>/pin_order.txt``
============ ====================================================================

The macros have typical timing views only, so timing figures and Liberty views
that include them are estimates.
