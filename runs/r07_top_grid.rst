Run 7: power grid of the top
============================

The sign-off run of the top's ECO database at commit 7891284 read a static
drop of 4.25% on VDD and 4.47% on VSS against the top's share of 2.0%, and the
deck found M6.W.2 (541), M7.W.2 (142), V7.M7.EN.1 (123) and M4.S.2 (22)
markers, classes that stock blocks do not have.

Breakdown of the drop
---------------------

The sign-off analysis was repeated on the same layout and loads with the
resistance of one group of layers set to nearly zero at a time. The drop that
disappears is that group's share of the path from the bumps to the worst
point (VDD, 29.8 mV at bank 0)::

    all layers as extracted              29.8 mV  4.25%
    M9 and the feed points shorted       18.6 mV  (M9 carries 11.2 mV)
    M8 shorted                           28.4 mV  (1.4 mV)
    V6, V7 and V8 shorted                25.3 mV  (the stacks, 4.5 mV)
    M6 and M7 shorted                    14.1 mV  (15.7 mV)
    M1 to M5 and their vias shorted      24.1 mV  (5.4 mV)

The shares overlap, since the current redistributes when one group is shorted,
but they rank the causes. The largest share lay on M6 and M7. The per-segment
currents of the analysis show why: the analysis draws a partition's current
from the middle of each of its supply straps, on a line at the partition's
centre, and on every VDD strap of bank 0 the current ran along the M6 strap
toward x = 88.92 um from both sides (1.7 mA on the last segment of each strap
from the west). The top reached the straps only at the via stacks under its
M9 straps, 12.3 um apart, and the nearest stack of bank 0 stood 4.2 um from
its centre line, while that of bank 1 stood 1 um from it. Bank 1 read 10 mV
and bank 0 29.8 mV with the same power. M9 came second: the banks drew their
current through M9 from the bump groups up to 25 um away, because M8 met the
banks only at their edges.

The hypothesis of the pending list was therefore right in part. The current
did reach the banks only through the stacks under the M9 straps, but what
limited it was the length of M6 strap between the load and the nearest stack,
and the thin M9 mesh behind it.

Grid as a contract between the levels
-------------------------------------

The partitions keep their M6 supply straps (0.576 um, VDD and VSS at 4.32 um
pitch), so their layouts and sign-off stand. The top now joins every strap at
many points:

* Over each partition, vertical M7 stripes (0.544 um) stand in pairs at both
  edges of every free M7 band, 0.2 um from the reserved stripes. Each crosses
  every supply strap of its rail and joins it with a V6 array of 7 x 7 cuts.
  Over a bank 21 stripes of each rail give 315 (VDD) and 352 (VSS) joints, and
  no point of a strap lies more than about 2.5 um from a joint of its rail.
* M8 straps (0.608 um, 3.24 um pair pitch) run over the partitions and join
  the M7 stripes with V7 arrays of 8 x 7 cuts. Outside the partitions every
  other pair runs, since each stack from M5 to M8 leaves an M6 pad that blocks
  the top's M6 tracks.
* M9 straps (1.8 um, 5.64 um pair pitch) cross every M8 strap with V8 arrays of
  5 x 16 cuts and carry the supply pins. Each 16 um bump pad covers about three
  straps of its rail.

Every pad and enclosure of the stacks follows from the crossing of two straps
that meet the deck: M6 and M7 pads are no wider than 0.608 um, and no stack
passes from M9 to M6 any more. The stacks from M5 to M8 whose M7 pad would
touch a reserved M7 stripe are left out, since the chip's wires own those
tracks.

Attempts
--------

The first layout of the new grid ran M8 at the same 3.24 um pair pitch inside
and outside the partitions. Its global route left 12 tracks over on M6, since
the M6 pads of four times as many M5-to-M8 stacks blocked the top's M6 tracks;
every other pair outside the partitions brought it back. The removal of the
stacks under the reserved stripes first matched shapes by their centre alone
and took out an M8 strap whose centre fell on one of them, which left V7 pads
with no strap (M8.W.3 and M8.S.8 markers, rules that stock blocks break too).
It now takes only vias and M6 and M7 pads. One sign-off run of the top started
while the partitions' own runs were rewriting their reports, took their power
as zero and read 0.22% and 0.26%; that figure was discarded, and ``make
signoff`` now runs the partitions first.

Result
------

============================ =================== ===================
Figure                       commit 7891284      release 1.0
============================ =================== ===================
drop on VDD, top             4.25%               1.77%
drop on VSS, top             4.47%               1.28%
worst point                  bank 0 centre       banks 1 and 3 centre
summed with a bank, VDD      4.59%               2.11%
summed with a bank, VSS      4.84%               1.65%
deck classes beyond stock    4 (828 markers)     0
M6 and M7 pads over 0.64 um  683                 0
============================ =================== ===================

Both runs are the sign-off command's ``ir`` and ``drc`` checks on the top's
ECO database, fed from the same bump pattern (425 VDD and 418 VSS points in
the new run). The drop at the partitions' M6 pins (u_bank1, 12.4 mV on VDD)
now lies mostly along the partition straps to the nearest joint and in the
M8 and M9 mesh. The deck runs on 165 of the 825 windows of the top. The M4.S.2
markers of the old layout (22, near (224.8, 20.5)) were not traced to a cause
before that layout was rebuilt; the windows of the new layout show none.
