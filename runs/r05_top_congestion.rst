Run 5: routing congestion of the top
====================================

The top's global route of commit 7891284 counted 4,094 tracks over the derated
capacity on its first pass and 3,355 after repair, and detailed routing was
started with it. The tightest global routing cell stood at 137%, at (126.5,
156.2).

Cause
-----

98% of the overflow was on the horizontal layers (M2 998, M4 1,193, M6 1,108
tracks after repair, M3, M5 and M7 together 56), and 97% of it lay in the two
10.8 um channels directly above and below the broadcaster and at their west
mouths (x 120 to 175 um). With the broadcaster in the middle of the band, those
channels and the two port strips were the only ways past it from east to west.
The nets whose horizontal routes crossed the overflowing cells (23,516
segments) were:

=================================================== ======= ==========================================
Nets                                                Share   Placement
=================================================== ======= ==========================================
channels of banks 1 and 3, inside and to bank pins  42.7%   6,612 of their 12,171 cells west of the
                                                            broadcaster (``u_channel_enq0_bank1``:
                                                            1,485 of 1,531)
ring hops between partitions                        23.8%   between the west edges of banks 0 and 2
                                                            and the spine edges of banks 1 and 3
channels of banks 0 and 2                           16.3%   ``u_channel_enq3_bank0``: 1,176 cells
                                                            east of the broadcaster
scan ports to bank scan pins                        7.4%    scan pins of banks 1 and 3 face the spine
change path and flit stages                         7.1%
=================================================== ======= ==========================================

East of the broadcaster, 5,448 cells sat within x 195 to 240 um, 294 in x 240
to 300 um, and the east column held none. The spine had no overflow.

Fix
---

The broadcaster moved into the band under bank 1, flush with the east edge of
that bank column, so the band is open from the west column to the spine. It
sits one row below the middle of the band: in the middle its bottom edge
covered most of a row of global routing cells, which left that row two M2
tracks, and the clock leaf into its clock pin (double spacing) overflowed by 2
tracks in 3 of 3 runs. The west column widened to 32.4 um for ring station 0 and
the ring and scan wiring, and the east column narrowed to 10.8 um, since it only
carries the broadcaster's east change inputs. Ring and scan ports stand level
with the partition pins they feed, which saved about 10 mm of wire. Placement
density stays at 0.40 and the derated capacity of the flow (adjustment 0.25) is
unchanged.

Three other tries were dropped: the layer adjustment passed to the placer
changed nothing, a routability target of 0.75 left 7 tracks over, and a density
of 0.30 pushed the dequeue channels into the port strips.

Result
------

======================= ============= ============= =========== ============== ============ =========
Run                     Overflow,     Overflow,     Setup,      Hold first /   Wirelength   Tightest
                        first pass    after repair  slow (ps)   after (ps)     (mm)         cell
======================= ============= ============= =========== ============== ============ =========
commit 7891284          4,094         3,355         +36.9       -11.4 / +6.4   520.5        137%
re-planned floorplan    0             0             +54.4       -9.1 / +7.9    472.6        81%
======================= ============= ============= =========== ============== ============ =========

Both rows are the global-route stage of the flow with the same netlist, on the
partitions of commits aad5d36 and 838c3eb. A clean rerun of all stages gave the
same figures. The floorplan check passed on the placed and the globally routed
design (63 passed, 0 failed).

Intermediate runs showed 2 to 7 tracks over at single spots (clock leaves into
partition clock pins and dense channel clusters), so the margin at partition
pins is thin. The placer still puts each channel next to its source link rather
than beside its destination bank (``u_channel_enq2_bank1`` lies 155 um from
its bank pins); timing is met regardless.
