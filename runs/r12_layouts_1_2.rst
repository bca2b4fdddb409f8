Run 12: layouts of release 1.2
==============================

Every level was laid out again from its gated RTL on its release 1.1
floorplan: the same outlines, pins, pin order, macro places and power grids,
and at the top the same partition places and channels. The runs below were
made in working builds at commits e8e4693 to d03e75b, with the flow's own
figures (global route, final stage) and the sign-off command's ``slack`` and
``power`` checks run alone (``--only``). The release run (run 13) then built
every level again from an empty ``build/`` and gives the figures of record.

Global route
------------

The partitions' global routes of release 1.1 ended 138 (bank) and 18
(broadcaster) tracks over the derated capacity. The gated netlists need fewer
cells and hold buffers, and the scan chains keep the registers of one clock
gate together, so the first layouts ended far lower. The last global route
is now routed in full after the repairs, with the rounds against overflow
allowed to run on, so that the log gives the overflow from which detailed
routing starts.

================= ============================= ============= ============
Level             Setting                       Tracks over   Run
================= ============================= ============= ============
csb_bank          release 1.1, M6 at 0.25       138           run 8
csb_bank          M6 at 0.20                    7             working build
csb_bank          M6 at 0.10                    1             working build
csb_bcast         release 1.1, M6 at 0.25       18            run 8
csb_bcast         M6 at 0.25                    6             working build
csb_bcast         M6 at 0.20                    6             working build
csb_bcast         M6 at 0.10, pin strips        7             working build
csb_bcast         M6 at 0.10                    2             working build
csb_bank          release 1.2                   1             run 13
csb_bcast         release 1.2                   3             run 13
mallet_csb        release 1.2, M2 to M7 at 0.25 0             run 13
================= ============================= ============= ============

The bank's congestion map put every track over in the gcells at the edges of
the first two register files, in the middle third of their height, all
horizontal: at x = 33.1 um (east edge of lane 0's macro) and x = 58.1 um (pin
edge of lane 1's macro). The macros block M1 to M4, so M6 is the only free
horizontal layer over them, and every net between the lanes west of the
macros and the arbiter east of them crosses there. The map at 0.10 keeps one
track over at (58.1, 46.7) um, where a gated clock net crosses with seven
signal nets::

    violation type: Horizontal congestion
        srcs: net:_01275_ net:_06149_ net:_06621_ net:_07571_ net:clknet_0__05343_ net:net322 net:net369 net:net511
        comment: capacity:7 usage:8 congestion:1
        bbox = (58.1400, 46.7400) - (58.7100, 47.3100) on Layer -

The broadcaster's tracks over sit in the top row of gcells at the north-west
corner of port 1's register file. The flit outputs 100 to 127 have their pins
on M5 at the top edge, over the macro, and their output buffers stand west of
it, so 16 of these nets and the macro's own pin nets meet at one gcell edge::

    violation type: Horizontal congestion
        srcs: net:_00517_ ... net:flit_data[100] ... net:flit_data[115] net:net1299 net:net1303 net:net509 net:net513 net:net514
        comment: capacity:24 usage:26 congestion:2
        bbox = (42.1800, 67.8300) - (42.7500, 68.5800) on Layer -

Three changes were tried against it. M6 derated by 0.10 in place of 0.25,
since over a macro M6 has no cell pins to keep room for, took it from 6 to 2.
Strips kept clear of cells in front of the register files' pin edges, as in
the bank, moved the congestion to the strips' ends (7). Rounds without an
early end, and routing without timing weights, left 1 to 2. The layouts keep
M6 at 0.10 in both partitions without the strips. In the layouts of release
1.2, whose hold buffers changed again (below), the bank keeps one track over
and the broadcaster three on two edges, every such edge with free tracks left,
and detailed routing ended with no violation at every level.

Hold at the fast corner
-----------------------

After the routed hold repair the bank kept 14 ends under its 10 ps margin, all
of them input ports into the input queues' registers, whose clock arrives up
to 23 ps after the mean that the port budgets count from. The repair could
not pad them: a buffer there costs about 25 ps of setup at SS for 11 ps of
hold at FF, and these ends have 24 to 36 ps of setup. The worst::

    Startpoint: in4_queue[1] (input port clocked by clk)
    Endpoint: sources[4].u_input.event_lane[1]$_SDFF_PP0_
    ...
                               3.8   slack (MET)

The final stage now mends such ends on their early branch only: a cell of the
early path takes a slower threshold flavour, or a buffer goes in before a pin
that no late path near its limit passes, and a change is kept only where the
end's hold rises and setup keeps its margin through the changed cell and at
the end. In the bank it made 20 changes.

A new broadcaster layout left the top's scan-in path into ``ring_out_data``
at +1.0 ps of hold in the flow, so the top's final stage now also repairs
hold on its routed extraction with the partitions' margin. Slew is repaired
again after the routed repair, because in one broadcaster layout five delay
cells that it placed had 358 ps of slew against 320 ps at SS.

A first release run from commit 554febe then read the bank's setup at +5.2
ps at sign-off and the broadcaster's at +11.8 ps, both on input paths::

    Startpoint: in4_delta[10] (input port clocked by clk)
    Endpoint: sources[4].u_input.event_delta[10]$_DFF_P_
    ...
         1    0.8   15.4   41.1  950.7 v input1578/Y (BUFx4_ASAP7_75t_R)
         1    0.6   32.1  104.0 1054.7 v hold2867/Y (HB4xp67_ASAP7_75t_R)
    ...
                               5.3   slack (MET)

The hold repairs of the tree and global-route stages had no setup margin, so
they put a delay cell of 104 ps at SS on an input path whose register clock
arrives 37 ps before the mean. They now keep the setup margin of the level.
At the global route, hold buffers that the tree stage put in on estimated
wires are then taken out one at a time where the late paths through the
driver keep the setup margin and the early ones the hold margin, and the
routed repair restores hold where the new routes need it. That step took out
449 buffers in the bank (34.9 um2), 270 in the broadcaster (20.8 um2) and 983
at the top (77.6 um2). Tighter clock skew for the bank (25 ps in place of
40) was also tried; it raised the flow's hold to +7.2 ps but added 32 um2, so
the skew stays at 40 ps.

========== ============================ ============ ============== ===============
Level      Layout                       Hold, flow   Hold, sign-off Setup, sign-off
========== ============================ ============ ============== ===============
csb_bank   routed repair                +3.8         +4.2           +19.3
csb_bank   routed repair and mend       +6.8         +7.1           +17.2
csb_bank   release run from 554febe     +6.8         +7.0           +5.2
csb_bank   setup margin, recovery       +3.5         +5.2           +19.5
csb_bcast  routed repair                +9.5         +11.7          +16.6
csb_bcast  release run from 554febe     +9.9         +11.2          +11.8
csb_bcast  setup margin, recovery       +9.1         +8.1           +15.4
mallet_csb final, no routed repair      +1.0         not run        not run
mallet_csb routed repair, recovery      +10.0        +8.3           +40.6
========== ============================ ============ ============== ===============

Hold and setup are in ps, hold at FF and setup at SS. Layouts of nearly
equal flows differ by several ps: the first release run and the working
build of the same settings parted at global placement, and the broadcaster's
setup at sign-off moved from +16.6 to +11.8 ps. The figures of record are
those of run 13.

Power
-----

The power check alone on the working build's partitions read 24.45 mW for the
bank (release 1.1: 38.84 mW, run 11 expected 25.71 mW) and 19.43 mW for the
broadcaster (33.55, expected 19.69). Run 13 gives every level's figure.

Not run
-------

The whole sign-off was run only in run 13. The working build's sign-off runs
stopped at a netlist with a net and a cell both named ``spare_0_tie``, which
the netlist reader refused, so ``rtl``, ``structure``, ``crossings``,
``equiv``, ``gatesim``, ``power`` and ``ir`` ended in errors there, and the
parasitics of the tie nets went unread. The tie nets were renamed
``spare_<group>_low`` (commit cbad6d2).
