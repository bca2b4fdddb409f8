Run 8: release 1.0
==================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
f1539dc with ``build/`` empty, and ended with status 0 after 5,274 s (88
minutes). It synthesized and laid out every level to GDS (16 minutes, with a
CI run beside it), ran the sign-off command on both partitions side by side and
then on the top, shifted the scan chains of every level, ran the reset check,
``make measure`` and its bad cases, wrote the hand-off views and redrew the
pictures. The commits after f1539dc change only CI, the floorplan check, a
table of ``tools/README.rst`` and the records.

A first attempt passed ``--release --record`` together, which the sign-off
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). It was stopped, ``build/`` emptied,
and the run above recorded. The release bars then ran on the recorded
databases in runs of their own (``signoff run signoff/LEVEL.toml --release
--out build/signoff_release/LEVEL``).

Verdicts
--------

The recorded runs printed::

    SIGNOFF PASS csb_bcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mallet_csb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs printed::

    SIGNOFF PASS csb_bcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mallet_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record is compared (every figure within 2% of
``runs/signoff.csv``) and ``rtl`` holds one item more.

======================== ============ ============ ============
Figure                   csb_bank     csb_bcast    mallet_csb
======================== ============ ============ ============
setup slack, SS          +21.3 ps     +31.5 ps     +68.3 ps
hold slack, FF           +2.2 ps      +4.3 ps      +6.3 ps
static drop, worst rail  0.370%       0.326%       1.768%
power at the workload    38.8 mW      33.4 mW      203.4 mW
synthesized cells        21,755       9,062        26,381
die area                 9,010 um2    4,688 um2    79,825 um2
utilization              55.0%        57.6%        57.4%
DRC beyond stock rules   0            0            0
router violations        0            0            0
lines / branches         100 / 100    100 / 100    100 / 100
mutants, all / control   100 / 90     100 / 85     90 / 95
======================== ============ ============ ============

The top's power counts each partition with the power of its own run. Power and
drop rest on the macros' typical-only views and the power per macro that the
limits give, so they are estimates.

Own measurements
----------------

``make measure`` passed every check: flat timing 20 of 20, clock arrival at
port and partition registers 404 of 404, SLVT share 4 of 4 (7.07% of all
cells with the bank counted four times), summed drop 4 of 4 and bench figures
36 of 36. Each bad case failed as it must. The summed drop::

    pass ir/mallet_csb+csb_bank/VDD: 1.768 + 0.341 = 2.109 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bank/VSS: 1.285 + 0.370 = 1.655 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VDD: 1.768 + 0.326 = 2.094 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VSS: 1.285 + 0.285 = 1.570 % (at most 2.5 %)

Flat timing links the top's netlist after its ECO with the routed netlists of
the partitions, each level with its own parasitics, one corner a session. The
verdict counts the port budgets from the top's own registers (``top ref.``),
as the top and its views do; the first four figures count them from the mean
over every register of the clock. Slack in ps::

    mode   corner  setup  setup tns  hold  hold tns  setup top  views  top ref.  hold top  views  top ref.
    func   slow    34.7   0.0        23.3  0.0       68.3       64.5   34.7      28.5      29.0   25.3
    func   fast    235.3  0.0        0.5   0.0       233.9      233.4  233.4     6.3       6.5    6.5
    shift  slow    666.6  0.0        23.3  0.0       672.7      666.6  666.6     28.5      29.0   25.3
    shift  fast    804.3  0.0        0.5   0.0       806.9      804.3  804.3     6.3       6.5    6.5

    worst paths across partition boundaries (func)
    slow setup  97.4  u_bank3/lanes[2].u_lane.write_depth[4]$_SDFF_PP0_/QN  ->  scan_out[51]
    slow hold   48.7  scan_in[40]  ->  u_bank2/lanes[1].u_change_queue.entries[3][2]$_DFFE_PP_/SI
    fast hold   15.3  scan_in[13]  ->  u_bank0/u_ring_station.in_data[15]$_DFFE_PP_/SI

The flat setup at the slow corner (34.7 ps) is lower than the top's on views
(68.3 ps) because the worst flat path runs inside the partitions, which the
views leave out.

Margins
-------

Each stage repairs to these margins. Setup is repaired at placement, after the
clock tree and at global route; hold after the clock tree and at global route.
The top's ECO stage repairs slew only.

============== ============ =========== ===================================
Level          Setup margin Hold margin Reason
============== ============ =========== ===================================
``csb_bank``   20 ps        6 ps        sign-off setup was 7.8 ps with 0
``csb_bcast``  20 ps        6 ps        as the bank
``mallet_csb`` 10 ps        6 ps        covers the views-to-flat loss (4.5
                                        ps setup, 1.5 ps hold) and the
                                        flow's extraction against sign-off's
============== ============ =========== ===================================

Hold at the fast corner stays thin in the partitions (+2.2 ps in the bank and
+4.3 ps in the broadcaster at sign-off), because routing after the last hold
repair takes back some of the 6 ps.

Flow figures
------------

========== ========= ============ ============ ============ =========
Level      Stage     Setup (ps)   Hold (ps)    Overflow     Router
========== ========= ============ ============ ============ =========
csb_bank   grt       +16.7        +6.6         138          
csb_bank   final     +20.6        +2.0                      0
csb_bcast  grt       +28.8        +6.2         18           
csb_bcast  final     +28.8        +5.2                      0
mallet_csb grt       +54.8        +7.8         0            
mallet_csb eco       +62.6        +8.3                      0
========== ========= ============ ============ ============ =========

The partitions' global routes end with tracks over their derated capacity (138
and 18), which detailed routing resolves with no violation; the requirement of
no overflow before detailed routing was set for the top and is met there.

Surviving mutants
-----------------

The mutants check passed at every level, with these survivors of its samples
(as the runs printed them, shortened)::

    csb_bank    99  csb_ring_station.v:241  request_sync stage2 stuck at 1 in the capture condition
    csb_bank    107 csb_ring_station.v:244  capture stuck at 1 (access_wdata)
    csb_bcast   94  csb_ring_station.v:256  'core_state == CORE_BUSY && access_done' inverted (result_rdata)
    csb_bcast   96  csb_ring_station.v:241  capture inverted
    csb_bcast   107 csb_ring_station.v:173  'ring_state == RING_WAIT_ACK && acknowledge_sync' stuck at 1 (done_error)
    mallet_csb  13  csb_bank_reset_sweep.v:10  address[3] inverted
    mallet_csb  27  csb_sram_64x64.v:12  write clock of a mirror macro inverted
    mallet_csb  29  csb_top_channel.v:43  bit 1 of a constant inverted in entry_queue[index] (lane_waiting)
    mallet_csb  100 csb_bank_registers.v:159  profile write condition inverted (profile_register)

None has yet been given a better test. On reading, the sweep order (every word
is still cleared) and the write clock edge (zero-delay simulation) look
equivalent; that was not shown.

Not run or not checked
----------------------

The deck runs on 165 of the top's 825 windows of 10 um. The hand-off's two
SPEF files of each level come from the one extraction that the kit's rules
give. The Liberty views leave out the path exceptions with ``-through`` or
``-to`` (the layout tool warns that the model may then be too tight).
