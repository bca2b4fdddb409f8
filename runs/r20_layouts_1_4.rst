Run 20: layouts at 833 ps
=========================

Both partitions were laid out side by side (``make partitions``) with the
flow of this tree at 833 ps, in eight successive runs (A to H), each of
which changed the constraints or the flow settings after the result of the
one before. Every run was judged at the global route, where the flow reports
setup, hold and the tracks over the derated capacity. From run E on, the
routed layouts were also judged by the sign-off command's ``slack``, ``sdc``
and ``clocks`` checks alone (``--only``) where the table gives a figure. Run H
is the layout of commit b42adf5. The top was laid out once, on run F's
partition views.

In run A, synthesis, which maps to LVT only, estimated the worst setup slack
at -69 ps (bank), -61 ps (broadcaster) and -20 ps (top, on release 1.3's
views). The layout's timing repair takes SLVT where it needs it.

Runs
----

Slack is in ps, setup at SS and hold at FF. The first six figures of a row
are the flow's at the global route, and the sign-off figures are setup and
hold. n/a marks a figure that was not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 7 6 7 7 6 12 12

   * - Run
     - Change
     - Bank setup
     - Bank hold
     - Bank over
     - Bcast setup
     - Bcast hold
     - Bcast over
     - Bank sign-off
     - Bcast sign-off
   * - A
     - LVT synthesis, setup aim 20 ps, every partition port a quarter of the
       period at each end
     - -28.2
     - n/a
     - 1
     - +10.4
     - n/a
     - 1
     - n/a
     - n/a
   * - B
     - scan ports 208 ps outside, setup aim 35 ps
     - +22.5
     - -11.5
     - 1
     - +36.4
     - -10.1
     - 1
     - n/a
     - n/a
   * - C
     - M6 derated by 0
     - +27.0
     - n/a
     - 1
     - n/a
     - n/a
     - 2
     - n/a
     - n/a
   * - D
     - every layer derated by 0.20, M6 by 0.10
     - n/a
     - n/a
     - 2
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
   * - E
     - bank density 0.58 and derate 0.25, flit pins between the northern
       register files, hold repair may spend setup to 20 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - +22.8 / +4.1
   * - F
     - hold repair may spend setup to 15 ps
     - +12.9
     - n/a
     - 2
     - n/a
     - n/a
     - 5
     - +23.0 / -2.3
     - +19.7 / +6.5
   * - G
     - partition ports 30% of the period at each end (583 ps outside), routed
       hold margin 15 ps
     - +31.9
     - n/a
     - 1
     - +43.0
     - n/a
     - 5
     - +11.4 / +13.4
     - +15.8 / +13.4
   * - H
     - reference registers per corner, routed hold margin 12 ps, hold repair
       may spend setup to 20 ps
     - +36.7
     - n/a
     - 1
     - +34.4
     - n/a
     - 1
     - +18.7 / +9.1
     - +27.6 / +9.8

Run H meets the release margins at sign-off in both partitions (setup at
least +15 ps, hold at least +5 ps). Its global routes end 1 track over in
each partition, against a goal of none.

Scan ports in mode func
-----------------------

In run A the scan ports had the same 625 ps outside as every other partition
port. The bank's worst path at the global route (-28.2 ps) ended at
``scan_out[10]``. It is the wire from the last flip-flop of a chain to its
pin, and that flip-flop stands wherever the chain's placement leaves it. In
mode ``func`` the chain ends carry nothing that is captured, because the scan
multiplexers pass functional data and the chip's test logic takes the scan
outputs in mode ``shift`` alone. From run B the core chains' ``scan_in`` and
``scan_out`` have a quarter of the period (208 ps) outside at every level,
and the ring chains keep the ring's budgets.

Setup repair aim
----------------

With setup repair aiming 20 ps over the clock, run A left the bank's input
ports at -13.8 ps (``in4_queue`` to ``event_lane``) and the broadcaster at
+10.4 ps after the global route, both under the release margin of 15 ps. Run
B aims 35 ps in both partitions, together with the scan budget above, and
the global routes read +22.5 ps and +36.4 ps. Hold at the global route then
read -11.5 ps and -10.1 ps, which the routed hold repair must mend.

Hold at the input ports and the reference registers
---------------------------------------------------

The input ports carry both the worst setup and the worst hold paths, because
their registers are clocked before the mean arrival at SS and after it at
FF, while the budgets count from the mean. In run D the broadcaster's routed
hold repair stopped at -6.2 ps (``chg0_valid`` to ``sample_queue``), because
it could not spend setup below the aim of 35 ps. From run E the hold repair
may spend setup down to a margin of its own (``HOLD_SETUP_MARGIN``), 20 ps in
run E and 15 ps in run F.

In run E the broadcaster read +4.1 ps of hold at sign-off, under 5 ps, from
``chg0_valid`` to ``sample_level`` through two hold buffers of 41 ps. The
reference register, ``written_since[8]`` behind a clock gate, was clocked at
171 ps at SS against 141 ps at the capturing register, and at 82.8 ps at FF
against 100.6 ps.

In run F the flow's final stage read +4.9 ps of hold in the bank, and
sign-off failed it at -2.3 ps (``in2_queue[0]`` to ``event_lane[1]``).
Sign-off took ``lanes[0].u_lane.fetch_word[7]`` as the reference at FF,
clocked at 85.4 ps. The flow took one register for both corners, clocked at
93.2 ps at FF. The flow loads both corners in one run and picks a register
near the mean at both, which stood up to 8 ps from the fast corner's mean.
Sign-off times one corner in each run and takes the nearest register at
each. A later reference gives the port's minimum input delay a later
arrival, so the flow saw hold that sign-off did not.

Run G raised the routed hold margin to 15 ps, together with the budget
below. Hold at sign-off rose to +13.4 ps in both partitions, but the bank's
setup fell to +11.4 ps from ``in4_valid`` to ``event_lane[3]``, where the
hold repair had put an HB3 of 77 ps and BUFx2 cells.

Run H gives the constraints, when the flow provides ``corner_references``,
the register nearest the slow corner's mean for maximum delays and the one
nearest the fast corner's mean for minimum delays. A run of one corner, as in
sign-off, is unchanged. The routed hold margin is 12 ps (5 ps that sign-off
must show, 5 ps for the via resistance that the flow's extraction leaves out
and 2 ps for the reference registers), and hold repair may spend setup down
to 20 ps. Both partitions then met the release margins at sign-off.

=== ========= ========== ========= ============== =============
Run Level     Flow setup Flow hold Sign-off setup Sign-off hold
=== ========= ========== ========= ============== =============
F   csb_bank  +15.3      +4.9      +23.0          -2.3
F   csb_bcast +16.0      +8.4      +19.7          +6.5
G   csb_bank  +15.1      +15.0     +11.4          +13.4
G   csb_bcast +16.0      +14.8     +15.8          +13.4
H   csb_bank  +21.8      +12.1     +18.7          +9.1
H   csb_bcast +24.0      +12.1     +27.6          +9.8
=== ========= ========== ========= ============== =============

The flow's figures are those of its final stage, on its own extraction.

Partition budget
----------------

Runs A to F gave each end of a partition port a quarter of the period,
625 ps outside. The logic at each end (input buffer and decode, or
clock-to-output and output buffer) does not shrink with the period, and the
port registers stand up to 35 ps from the mean clock arrival. The bank's
input path from ``in4_queue`` in run A (above) had its capturing clock 35 ps
before the mean and carried a hold buffer of 36 ps. Run 19 had found the
same ports short at 625 ps on release 1.3's layouts.

Run G gives each end 30% of the period (250 ps), a partition 583 ps outside
and the top's wiring between two partitions 333 ps. The bank's global route
went from +12.9 ps (run F) to +31.9 ps, and the broadcaster's read +43.0 ps.
Run G also changed the routed hold margin, so its hold figures are not the
budget's alone.

Global route overflow
---------------------

Release 1.3 left 1 track over in each partition. Every attempt below was made
against the last track or two, on the partition layouts and, for v1 to v5,
on a copy of the bank's clock-tree database from run E with the same
placement.

======= ============================================================= ==== =====
Attempt Setting                                                       Bank Bcast
======= ============================================================= ==== =====
B       the flow's derates (0.25, M6 0.10)                            1    1
C       M6 derated by 0                                               1    2
D       every layer derated by 0.20, M6 by 0.10                       2    1
F       as run E, bank density 0.58, flit pins off the macros         2    5
v1      final full route without timing weights                       2    n/a
v2      derate 0.22 on the final full route only                      1    n/a
v3      cells spread around each marker                               1    n/a
v4      global placement aimed at 0.9 of routing capacity             2    n/a
v5      derate 0.15, M6 0.05                                          2    n/a
G       partition budget of 583 ps                                    1    5
H       reference registers and hold settings of run H                1    1
======= ============================================================= ==== =====

The tracks over sat in different places from one attempt to the next:

* run B: the bank on M6 at the west edge of ``lanes[1]``'s register file
  (58.1, 38.2 um), the broadcaster at (42.18, 67.83 um) on ``flit_data[100]``
  to ``flit_data[115]``, release 1.3's place over port 1's register file,
* run C: the bank at (14.25, 19.95 um), the broadcaster at (41.0, 35.9 um)
  below port 1's register file,
* run D: 25 bank edges at capacity in a band at y = 20.5 um from x = 15 to
  53 um (``u_profiles`` fields and OA331 and OA22 multiplexers), the
  broadcaster again at release 1.3's place, under the flit pins,
* run F: the broadcaster in the channel between the register files (x = 30
  to 41 um, y = 17 to 40 um) and at the west pin edge of port 3's register
  file.

The flit pins stand between the two northern register files from run E on,
which cleared release 1.3's place. In v1 the final route ran with
``-critical_nets_percentage 0``. In v3 every cell within 2.28 um of a marker
got 2 sites of padding, followed by detailed placement and a full route, in
3 rounds. The cells barely moved (11.6 um in total in the first round). In
v4 global placement ran with ``-routability_target_rc_metric 0.9`` at a
density of 0.62. v5 read 2 tracks over while still running. The tree keeps
the flow's derates, the bank's density of 0.62 and the flit pins between the
register files.

In every run the router ended its rounds against overflow after about 11 of
the 200 that the flow allows, with every edge over the adjusted capacity
still holding free tracks (*Tools*, section "Global route"). The last one or
two tracks moved between unrelated gcells from run to run, so no setting
could be shown to remove them. Overflow is therefore still 1 track in each
partition in run H, and the goal of no overflow at any level stays pending.
Detailed routing ended with no router violation in every run that routed.

The top's first run
-------------------

The top was laid out on run F's partition views, with setup repair aiming
30 ps and hold repair spending setup down to 15 ps. Synthesis estimated
-10 ps at ``enq2_ready``. At the global route setup read +0.5 ps before the
repair and +39.3 ps after it, hold -5.4 ps, with 1 track over. Run F's views
carry the partition budgets of a quarter of the period, so the top must be
laid out again on run H's partitions, and the 333 ps of wiring between two
partitions has not yet been checked in a layout.

The top was then laid out to its hold ECO on run H's partition views. The
flow read setup +16.4 ps (at ``enq2_queue[2]`` into its link register, whose
clock arrives 41 ps before the mean at SS) and hold +10.1 ps, with 1 track
over at the global route and no router violation. A sign-off run of all its
checks on that layout passed slack (+27.7 / +5.1 ps), power (142.65 mW), the
grid, drop, DRC and LVS; its bench and coverage checks were cut short by a
stopped compile and were not judged there. Its DEF equals the release run's
(run 21), where every check passed.

Not checked
-----------

The mutant proofs, power, static IR drop, DRC and flat timing were not run
on these layouts, and no cell areas were taken. The sign-off command ran only
its ``slack``, ``sdc`` and ``clocks`` checks, and for run H only the slack is
given here. These come with the release run (run 21).
