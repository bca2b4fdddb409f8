Run 19: release 1.3's layouts timed at 833 ps
=============================================

The core clock moves from 941 ps to 833 ps, and the partitions' port budgets
with it (625 ps outside each port, from 706). Run 19 timed the routed
layouts of release 1.3 against the constraints of this tree, unchanged, to
find how far each level is from the new period and which stages need work.
Nothing was laid out again.

What was timed
--------------

The layouts are those of run 18's databases (release 1.3, commit b6b8a2e):
the bank's ``final.odb`` and the broadcaster's and the top's ``metal.odb``,
each with the SS parasitics that its sign-off run extracted (runs
``csb_bank``, ``csb_bcast_eco`` and ``mallet_csb_eco``). The top takes the
partitions as release 1.3's slow views. The constraints are each level's func
SDC as committed at commit fc007e6, with the period file at 833 ps, so the
sign-off's setup uncertainty (30 ps) and derates are included. Setup is timed
at SS in mode func by ``make gap-table GAP_FROM=FOLDER``, with run 18's
build folder as ``FOLDER``. That target runs ``scripts/gap_table.py``, which
writes ``groups.tsv``, ``units.tsv`` and ``stages.tsv`` for each level in
``build/gap/<level>``. The four timer runs took 25 s together.

A unit is the module instance that owns the register or macro pin, cut after
the second ``u_`` module and with clock gates counted in their owner. Indices
and the numbers of repeated instances are folded, so the four lanes, the four
banks and the sixteen enqueue channels each form one row. Ports are grouped
by interface. A stage is a pair of start and end units, timed from every start
object of its start unit. The delay of a stage's worst path is split into the
launch (clock pin to the start cell's output, or zero from a port), the
cells after it and the wires. Depth counts those cells, with the buffers and
inverters among them in parentheses.

Each level has three tables below. The first gives the path groups, with the
port paths taken out of ``clk`` into their own rows. The second lists the
units whose worst path in or out is under +100 ps, with the endpoints that
they own and the start objects (registers, macros or ports) that they hold.
The third lists the 15 worst stages, with the failing and all endpoints of
the pair and the delays of its worst path in ps.

Check at 941 ps
---------------

The bank was also timed with a copy of the constraints whose period file
gives 941 ps (``--period 941``), and compared with its sign-off run of run
18:

============ ========== ========== ==========
Path group   This run   Sign-off   Difference
============ ========== ========== ==========
clk          +21.3 ps   +19.5 ps   +1.8 ps
ring_clk     +751.6 ps  +751.5 ps  +0.1 ps
path delay   +726.5 ps  +726.5 ps  0.0 ps
============ ========== ========== ==========

The worst path is the sign-off's own, from ``in4_queue[1]`` to
``sources[4].u_input.event_lane[0]``. The 1.8 ps come from the clock
arrival that the input budget counts from. ``at_mean_arrival``, which the
constraints source, picks ``lanes[0].u_lane.sum_lowered[35]`` as the
register nearest the mean clock arrival here and
``lanes[1].u_lane.read_queue[6]`` in the sign-off, and the second's clock
comes 1.8 ps later. The offset was left in place because the SDC is read as
committed. The broadcaster and the top were not compared at 941 ps.

With ``-reference_pin`` on an output delay, the layout tool's timer takes the
reference register's early arrival and a pessimism credit against the launch,
where the sign-off's timer takes the late arrival. That made
``scan_out[9]`` 24 ps tighter than the sign-off (+16.0 ps against +40.3 ps).
The timer run therefore sets each such output delay without the pin, less the
reference's late arrival (early for ``-min``), as the hand-off's constraints
do. After that change ``scan_out[9]`` reads +38.6 ps.

csb_bank
--------

================== ========= ========== ======= =========
Class              Endpoints Worst (ps) Below 0 Below +15
================== ========= ========== ======= =========
clk                10157     -74.6      336     599
ring_clk           402       +3033.1    0       0
path delay         75        +618.5     0       0
input to register  202       -5.7       23      99
register to output 114       +11.6      0       2
================== ========= ========== ======= =========

====================================== ========= ======== ======= ========= ====== ========= ===========
Unit                                   Endpoints Worst in Below 0 Below +15 Starts Worst out Failing out
====================================== ========= ======== ======= ========= ====== ========= ===========
``lanes[*].u_lane``                    3732      -74.6    186     289       1856   -74.6     257
``lanes[*].u_sram``                    536       -55.1    4       9         4      +377.7    0
``sources[*].u_input``                 280       -5.7     22      89        140    -55.1     52
``u_registers``                        188       -7.6     1       2         94     -51.3     105
``sources[*].u_input.lanes[*].u_fifo`` 3600      -32.6    145     305       1760   -47.1     91
``u_ring_station``                     606       +7.9     0       1         303    -7.6      1
``ports in*``                          20        +32.3    0       0         115    -5.7      22
``ports scan_in``                      0         n/a      0       0         14     -4.7      1
``u_reset_sweep``                      20        -4.7     1       1         10     +41.3     0
``u_profiles``                         1184      +273.8   0       0         576    +6.8      0
``lanes[*].u_change_queue``            432       +25.3    0       0         208    +7.0      0
``lanes[*].u_arbiter``                 124       +21.1    0       0         60     +8.0      0
``ports chg``                          14        +48.2    0       0         1      +10.0     0
``u_change_output``                    44        +10.0    0       1         22     +48.2     0
``ports scan_out``                     14        +11.6    0       2         0      n/a       0
``core_reset_n``                       2         +12.7    0       1         1      +45.8     0
``ports rst_n``                        0         n/a      0       0         1      +12.7     0
``ports ready``                        1         +41.3    0       0         0      n/a       0
====================================== ========= ======== ======= ========= ====== ========= ===========

====================================== ====================================== ===== ======== ==== ====== ===== ===== ======
Start unit                             End unit                               Worst Failing  Data Launch Cells Wires Depth
====================================== ====================================== ===== ======== ==== ====== ===== ===== ======
``lanes[*].u_lane``                    ``lanes[*].u_lane``                    -74.6 185/3693 827  62     761   5     23 (4)
``sources[*].u_input``                 ``lanes[*].u_sram``                    -55.1 3/36     797  88     696   13    15 (5)
``u_registers``                        ``lanes[*].u_sram``                    -51.3 1/36     795  115    671   9     13 (4)
``sources[*].u_input.lanes[*].u_fifo`` ``lanes[*].u_sram``                    -47.1 4/36     790  108    673   9     15 (4)
``u_registers``                        ``lanes[*].u_lane``                    -45.8 83/1161  790  68     700   23    18 (4)
``lanes[*].u_lane``                    ``lanes[*].u_sram``                    -37.2 3/536    793  72     710   10    14 (5)
``lanes[*].u_lane``                    ``sources[*].u_input.lanes[*].u_fifo`` -32.6 69/562   794  118    665   11    16 (2)
``sources[*].u_input.lanes[*].u_fifo`` ``sources[*].u_input.lanes[*].u_fifo`` -13.1 86/2349  750  106    631   13    16 (3)
``sources[*].u_input``                 ``sources[*].u_input.lanes[*].u_fifo`` -12.0 49/1862  748  69     657   22    17 (4)
``u_registers``                        ``sources[*].u_input.lanes[*].u_fifo`` -10.0 21/567   756  115    629   13    17 (3)
``u_ring_station``                     ``u_registers``                        -7.6  1/105    756  94     641   21    10 (2)
``ports in*``                          ``sources[*].u_input``                 -5.7  22/120   125  0      123   2     4 (3)
``ports scan_in``                      ``u_reset_sweep``                      -4.7  1/1      121  0      108   13    2 (2)
``sources[*].u_input.lanes[*].u_fifo`` ``lanes[*].u_lane``                    -2.5  1/96     746  116    621   10    14 (2)
``ports scan_in``                      ``lanes[*].u_lane``                    +1.1  0/4      113  0      102   11    2 (2)
====================================== ====================================== ===== ======== ==== ====== ===== ===== ======


Every register-to-register path loses exactly the 108 ps of the period, so the
bank's worst path of +33.4 ps at 941 ps becomes -74.6 ps. Port paths lose 27
ps only, because their budgets shrink by 81 ps with the period.

The hardest stage is inside a lane, from ``lanes[1].u_lane.sum_clamped[4]``
to ``write_level[1]``. It is 23 cells of OA and AO gates and a short full-adder chain, with 5 ps of
wire and 4 buffers, so it is logic depth and needs a register part way
through or fewer levels of logic. The same holds for
``u_registers.ring_profile[3]`` into the lane's ``sum_lowered[55]`` (18
cells, -45.8 ps) and for the lanes into the input FIFOs (16 cells,
-32.6 ps). The four SRAM stages end at ``raddr_in[5]`` of
``lanes[3].u_sram``. They are 13 to 15 cells from the event queue, the ring
registers and the FIFO's ``empty`` flag into the read address. The wire is
at most 13 ps, so the read address must be registered one stage earlier or
its select logic flattened. The input ports (``in4_queue[1]``, -5.7 ps with
4 cells) need about 6 ps, from the cells behind the pin or from the
budget.

csb_bcast
---------

================== ========= ========== ======= =========
Class              Endpoints Worst (ps) Below 0 Below +15
================== ========= ========== ======= =========
clk                5224      +47.4      0       0
ring_clk           399       +3102.5    0       0
path delay         86        +610.2     0       0
input to register  131       -4.4       20      55
register to output 176       +26.8      0       0
================== ========= ========== ======= =========

==================== ========= ======== ======= ========= ====== ========= ===========
Unit                 Endpoints Worst in Below 0 Below +15 Starts Worst out Failing out
==================== ========= ======== ======= ========= ====== ========= ===========
``port[*].u_input``  1064      -4.4     20      54        516    +29.4     0
``ports chg*``       4         +29.4    0       0         56     -4.4      20
``core_reset_n``     2         +5.0     0       1         1      +196.0    0
``ports rst_n``      0         n/a      0       0         1      +5.0      0
``ports scan_in``    0         n/a      0       0         8      +18.0     0
``u_packer``         943       +18.0    0       0         469    +33.0     0
``u_framer``         376       +22.2    0       0         188    +26.8     0
``u_scanner``        1148      +22.7    0       0         570    +29.5     0
``ports flit``       98        +26.8    0       0         0      n/a       0
``ports ready``      1         +29.5    0       0         0      n/a       0
``ports scan_out``   8         +29.6    0       0         0      n/a       0
``port[*].u_mirror`` 684       +31.2    0       0         336    +32.8     0
``u_station``        634       +211.4   0       0         317    +47.4     0
``u_registers``      221       +66.8    0       0         109    +103.2    0
==================== ========= ======== ======= ========= ====== ========= ===========

==================== ==================== ===== ======= ==== ====== ===== ===== =====
Start unit           End unit             Worst Failing Data Launch Cells Wires Depth
==================== ==================== ===== ======= ==== ====== ===== ===== =====
``ports chg*``       ``port[*].u_input``  -4.4  20/56   136  0      136   0     3 (2)
``ports rst_n``      ``core_reset_n``     +5.0  0/1     121  0      120   1     2 (2)
``ports scan_in``    ``u_packer``         +18.0 0/1     112  0      109   4     2 (2)
``ports scan_in``    ``u_framer``         +22.2 0/1     108  0      106   2     2 (2)
``ports scan_in``    ``u_scanner``        +22.7 0/2     102  0      101   1     1 (1)
``ports scan_in``    ``port[*].u_input``  +24.5 0/2     95   0      88    8     2 (2)
``u_framer``         ``ports flit``       +26.8 0/98    149  73     71    5     2 (2)
``port[*].u_input``  ``ports chg*``       +29.4 0/4     151  77     62    12    2 (2)
``u_scanner``        ``ports ready``      +29.5 0/1     145  67     76    3     2 (2)
``port[*].u_input``  ``ports scan_out``   +29.6 0/1     145  65     68    12    2 (2)
``u_framer``         ``ports scan_out``   +31.0 0/2     146  63     74    9     3 (3)
``ports scan_in``    ``port[*].u_mirror`` +31.2 0/1     92   0      87    5     2 (2)
``port[*].u_mirror`` ``ports scan_out``   +32.8 0/1     146  63     73    9     2 (2)
``u_packer``         ``ports scan_out``   +33.0 0/1     145  61     78    6     2 (2)
``u_scanner``        ``ports scan_out``   +37.5 0/2     141  60     75    6     2 (2)
==================== ==================== ===== ======= ==== ====== ===== ===== =====


The broadcaster's registers keep +47.4 ps. Only the bank change inputs fail,
by 4.4 ps, from ``chg2_level[2]`` to ``port[2].u_input.sample_level[2]``,
with 3 cells and no wire delay to speak of. That is the port budget. The
5 ps must come from the cells behind the pin or from a budget that leaves
the broadcaster more of the period.

mallet_csb
----------

================== ========= ========== ======= =========
Class              Endpoints Worst (ps) Below 0 Below +15
================== ========= ========== ======= =========
clk                12978     -58.5      63      127
ring_clk           854       +2902.6    0       0
path delay         54        +598.0     0       0
input to register  436       -41.1      40      67
register to output 553       -13.1      3       12
================== ========= ========== ======= =========

======================== ========= ======== ======= ========= ====== ========= ===========
Unit                     Endpoints Worst in Below 0 Below +15 Starts Worst out Failing out
======================== ========= ======== ======= ========= ====== ========= ===========
``u_channel_deq*``       2048      -58.5    20      50        1008   -58.5     20
``ports enq*``           8         -5.8     1       1         100    -41.1     11
``u_enq_link*``          420       -41.1    16      25        208    -5.8      1
``u_channel_enq*_bank*`` 8192      -37.7    41      75        4032   -37.7     41
``ports deq*``           8         +29.4    0       0         92     -34.8     5
``u_deq_link*``          404       -34.8    8       15        200    -5.1      2
``ports scan_in``        0         n/a      0       0         80     -33.6     13
``u_bank*``              788       -33.6    14      24        4      -13.1     2
``ports rst_n``          0         n/a      0       0         1      -32.7     11
``u_bcast``              131       -32.7    4       5         1      +8.4      0
``ports scan_out``       80        -13.1    2       9         0      n/a       0
``ports upd*``           392       +4.9     0       2         0      n/a       0
``u_upd*``               784       +114.4   0       0         392    +4.9      0
``core_reset_n``         2         +87.5    0       0         1      +141.2    0
======================== ========= ======== ======= ========= ====== ========= ===========

======================== ======================== ===== ======= ==== ====== ===== ===== ======
Start unit               End unit                 Worst Failing Data Launch Cells Wires Depth
======================== ======================== ===== ======= ==== ====== ===== ===== ======
``u_channel_deq*``       ``u_channel_deq*``       -58.5 20/1174 844  88     753   3     14 (0)
``ports enq*``           ``u_enq_link*``          -41.1 11/120  296  0      287   9     9 (2)
``u_channel_enq*_bank*`` ``u_channel_enq*_bank*`` -37.7 41/5108 809  85     721   4     15 (3)
``ports deq*``           ``u_deq_link*``          -34.8 5/112   297  0      287   10    7 (1)
``ports scan_in``        ``u_bank*``              -33.6 10/56   152  0      133   19    2 (2)
``ports rst_n``          ``u_bcast``              -32.7 1/1     157  0      132   25    4 (4)
``ports rst_n``          ``u_bank*``              -32.1 4/4     163  0      138   25    4 (4)
``ports rst_n``          ``u_enq_link*``          -30.0 5/24    265  0      233   32    7 (5)
``ports rst_n``          ``u_deq_link*``          -22.4 1/24    286  0      269   17    8 (5)
``ports scan_in``        ``u_bcast``              -21.6 3/8     156  0      131   25    2 (2)
``u_bank*``              ``ports scan_out``       -13.1 2/56    530  337    164   29    2 (2)
``u_enq_link*``          ``ports enq*``           -5.8  1/8     345  92     240   13    4 (4)
``u_deq_link*``          ``u_deq_link*``          -5.1  2/235   788  83     703   2     17 (1)
``u_enq_link*``          ``u_enq_link*``          +0.2  0/237   783  84     697   1     17 (1)
``u_upd*``               ``ports upd*``           +4.9  0/392   324  120    174   30    2 (2)
======================== ======================== ===== ======= ==== ====== ===== ===== ======


The top's register paths lose the full 108 ps (+49.6 ps at the sign-off,
-58.5 ps here). The worst are the credit counters of the channels, from
``u_channel_deq0.lane_credits[4]`` to ``lane_credits[11]`` (14 cells, no
buffer, 3 ps of wire) and the same counters of the enqueue channels
(-37.7 ps in ``u_channel_enq1_bank0``). They are logic depth, and the counter
update must be split by a register or made shallower.

The top's own port budgets are fixed at 470 ps in its SDC and do not follow
the period file, so the inside of every top port lost the full 108 ps. The
event links (``enq1_valid`` to ``u_enq_link1.held[3]``, -41.1 ps with 9
cells, and the dequeue side at -34.8 ps) and ``rst_n`` into the partitions
(-32.7 ps, a tree of 4 buffers with 25 ps of wire) are port budget
failures. The budgets must be derived again for 833 ps before logic is
changed there. The scan inputs into the banks (-33.6 ps at
``u_bank1/scan_in[8]``) and the banks' scan outputs (-13.1 ps) are the same
budget with a partition behind it. In the second, 337 ps of the 530 ps is the
bank view's clock-to-output, so it is a partition pin budget rather than top
wiring.

Open points
-----------

Hold was not timed, and neither mode shift nor the fast corner. The top was
timed on release 1.3's partition views, so a bank or broadcaster change
reaches the top only with new views. The port paths carry the
1.8 ps of the reference register choice. No sign-off command was run at
833 ps.
