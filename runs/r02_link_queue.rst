Run 2: event rate of the workload run
=====================================

The first full testbench run on the complete RTL (commit 0c5111a) passed all
eleven runs but measured 7.874 events per cycle against the goal of 7.95.

::

    bank 0 level changes per cycle 0.575
    deq0 waited for a credit in 48 cycles of the window
    deq2 waited for a credit in 121 cycles of the window
    FIGURE events_per_cycle 7.874

Only the dequeue links waited for credits, and no link was short of an event
to offer. A dequeue link feeds one bank but spreads over all four of its lanes.
The top's channel queue was a plain FIFO, so when one lane ran out of lane
credits (its input queue in the bank full while the lane waited for change
queue space) the head waited and the events for the other three lanes waited
behind it. With thresholds high enough that no level changed, the loss was
still 0.015 events per cycle, so the queue structure, not only the change
rate, was the cause.

The channel now sends its oldest entry whose lane holds a credit (commit
a559cff). Entries of one lane still leave in order, so events to one queue keep
their order.

============================== =========== ==========
Figure                         Before      After
============================== =========== ==========
events_per_cycle               7.874       7.984
staleness_max_cycles           260         265
dequeue cycles without credit  253         33
============================== =========== ==========

The change rates per bank stayed at 0.58 to 0.62 per cycle. A wider hysteresis
in the workload's profile (12 and 16 instead of 8) lowered the rate to 0.51 to
0.57 and brought the old design to 7.949 and 7.955, which was not taken as a
fix because it only moved the workload.
