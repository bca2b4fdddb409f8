Run 14: hand-off timer, broadcaster macro clocks and the last tracks over
=========================================================================

Working builds after the first release run of release 1.2 (run 13), on
commits 8908b11 to 5e5c870 with the settings named below, judged on the
flow's own reports and, for the kept broadcaster layout, on the sign-off
command's ``slack``, ``electrical`` and ``power`` checks run alone
(``--only``). The second release run (run 15) then built every level again
and gives the figures of record.

Hand-off timing of the bank
---------------------------

Run 13's hand-off check read the bank's clock-crossing path delay group 3.8
ps tighter at SS (722.7 against 726.5 ps of slack) and 2.1 ps at FF than the
sign-off did. The sign-off's timer on the hand-off files alone (netlist, SPEF
and SDC of the hand-off folder) gave the sign-off's figures to 0.1 ps, so the
files were sound and the two timers differed. On the worst path the AO32
``_21078_`` has A2 and A3 on one net, the output of the inverter ``_20103_``.
The layout tool's timer times inputs that carry one signal as switching
together, and its delay report of the arc from A2 says so::

    A2 ^ -> Y ^
    Table value = 50.4516
    Inputs that switch together: delay 9.3306, slew 0.7146

The sign-off's timer times such inputs one by one (50.5 ps on that arc). The
hand-off check now sets the layout tool's timer to time them one by one
(``tools/timer_setup.tcl``), so only the files differ between the two
sessions. On run 13's databases ``make handoff`` then passed at every level:
every mode, corner, check and path group within 0.2 ps, the bank's path delay
group at 726.5 / 726.5 ps (SS) and 838.2 / 838.2 ps (FF), and the bad case
with one uncertainty changed failed as it must. The layout steps keep the
default, which only adds delay on such arcs. The integration notes say what
a timer that joins such inputs reads.

Hold cells of the broadcaster
-----------------------------

Run 13's broadcaster had 749 hold cells (54.9 um2 of its 1,648.4 um2 without
spare cells): 311 BUFx2, 22 BUFx4, 177 HB3 and 16 HB4 from the hold repairs
and 169 BUFx2 from the final stage's mend. Sorted by the pin that each chain
ends on:

============================================ ======= ==========
Chain end                                    Cells   Area, um2
============================================ ======= ==========
mirror macros' write mask inputs             347     26.4
mirror macros' write and read addresses      56      4.8
mirror macros' enables and write data        9       0.8
scan inputs of flip-flops                    107     8.1
data inputs and logic                        230     14.9
============================================ ======= ==========

A register file asks 50 ps of hold on every input, and each mirror macro's
clock comes through its gate, which the tree stage hangs on the leaf level.
On the routed extraction, before the routed repair, the write mask input 42
of port 3's macro read at FF::

    76.9   clock network delay at level_select[14]/CLK (launch)
    138.3  data arrival time (one BUFx2 on the path)
    107.6  clock network delay at the macro's wclk (capture)
    50.0   library hold time
    -24.0  slack (VIOLATED)

so each input net needed about 45 ps of padding at FF, which the repairs
gave as chains of BUFx2 of 12 ps each. Three changes were tried against it.

.. list-table::
   :header-rows: 1
   :widths: 46 14 10 30

   * - Change
     - Area without spares, um2
     - Hold cells
     - Flow at the final stage
   * - none (run 13)
     - 1,648.4
     - 749
     - setup +18.6, hold +9.1 ps
   * - macro gates moved up the tree to the root's net, aiming 40 ps before
       the registers' mean
     - 1,618.6
     - 313
     - setup +17.7, hold -4.0 ps
   * - hold repairs barred from BUFx2 to BUFx4, mend trying HB4 and HB3 first
     - 1,649.5
     - 491
     - setup +17.8, hold +10.1 ps
   * - macro gates on a BUFx12f of their own, fed from the clock port beside
       the root buffer (kept)
     - 1,615.5
     - 289
     - setup +20.3, hold +9.0 ps

On the root's own net the eight macro gates and their wires loaded the root
buffer, every register's clock came 25 ps later at SS (mean 175.4 against
148.8 ps) and input ports into the sample queues ended at -4.0 ps of hold.
Barred from the small buffers, the repairs took 432 HB3 but also BUFx5 to
BUFx24, and area did not fall; the same setting in the bank left the flow's
setup at +12.6 ps and hold at +5.4 ps, and was dropped there too. With a
driver of their own (``MACRO_CLOCK_DRIVER`` in the broadcaster's make file)
the macros' read clocks reached the macros at 105.1 to 117.9 ps at SS after
the tree, against a registers' mean of 152.0 ps (run 13: 166 ps against 149
ps; the tree stage's arrival report lists one clock pin of each macro, the
read clock, and the write clocks come through the same driver and gates of
the same cell), and the registers' arrivals spread over 143.9 to 157.4 ps (run 13:
138.0 to 165.5 ps), since the tree kept its own load. The sign-off command's
checks on that build::

    PASS  electrical   13 of 13 items passed, 73 s
    PASS  slack        36 of 36 items passed, 74 s
    figures: power_mw=19.395 period_ns=0.941 setup_slack_ns=0.022457 hold_slack_ns=0.008327

Setup at sign-off rose from +15.4 to +22.5 ps and hold stayed at +8.3 ps. The
macros' input paths had 417 ps of setup or more at SS in run 13, and their
read data 172 ps of hold or more at FF, so the earlier clocks cost no repair
there. The bank keeps its macro gates on the leaf level: its read addresses
had 51 ps of setup at SS in run 13.

The last tracks over
--------------------

Run 13's last global routes ended 1 track (bank) and 3 (broadcaster) over
the derated capacity. The bank's sat in the input-queue head of source 3,
lane 2, where 20 multiplexer cells take three select nets of 20 to 60 pins
in a few rows::

    violation type: Horizontal congestion
        srcs: net:_01787_ net:_05368_ net:_11097_ net:_12043_ net:_12045_ net:_12046_ net:_12099_ net:net1016 net:net1282
        comment: capacity:11 usage:9 congestion:1
        bbox = (108.3000, 18.8100) - (108.8700, 19.3800) on Layer -

With its own macro clock driver the broadcaster's last track sits where run
13's did, in the top gcell row at the north-west corner of port 1's register
file. That macro reaches the core's top edge, the flit outputs 100 to 115
have their pins on M5 over it, their buffers stand west of it and several of
their drivers east of it, so these 16 nets and the nets that cross the macro
between the framer's registers meet at one gcell edge::

    violation type: Horizontal congestion
        srcs: net:_04279_ net:_04284_ net:_04297_ net:_04300_ net:_04303_ net:flit_data[100] ... net:flit_data[115] net:net228 net:net509 net:net513 net:net514 net:net836
        comment: capacity:24 usage:24 congestion:1
        bbox = (42.1800, 67.8300) - (42.7500, 68.5800) on Layer -

In both, the edge's other layers have free tracks and detailed routing ended
with no violation. Two changes were tried at the global route:

=============================================== ============ ============ ================================
Change                                          csb_bank     csb_bcast    Bank's flow at the global route
=============================================== ============ ============ ================================
none (run 13, broadcaster with its driver)      1            1            setup +4.4, hold -0.4 ps
placement aimed at 0.9 of routing capacity      1            1            setup +1.4, hold +4.3 ps
M6 without derating (0.10 kept)                 1            2            setup +6.4, hold +2.2 ps
=============================================== ============ ============ ================================

Neither cleared the last track, so neither was kept. The first moved the
bank's last track to another cluster, at (34.8, 11.4) um, where a gated clock
net meets 15 signal nets. The item stands in ``signoff/pending`` as ``route_overflow``.
