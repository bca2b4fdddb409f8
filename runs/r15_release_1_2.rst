Run 15: release 1.2, second release run
========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
ade4d75 with ``build/`` empty, and ended with status 0 after 5,129 s
(85 minutes, with a CI run beside it for 9 of them). It laid out both
partitions and the top from their sources, ran the sign-off command on both
partitions side by side and on the top, shifted the scan chains of every
level, ran the reset check, ``make measure`` and its bad cases, wrote the
hand-off with its timing check and bad case, and redrew the pictures. It
differs from the first release run (run 13) in the broadcaster's macro clock
driver and in the hand-off check's timer setting (run 14); the bank's flow is
the same, and its layout and sign-off figures equal run 13's.

Verdicts
--------

The recorded runs printed::

    SIGNOFF PASS csb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csb_bcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mallet_csb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals of each level::

    csb_bank    die_area_um2: 9010.4 (at most 9100); power_mw: 24.409 (at most 38.84);
                cell_area_without_spares_um2: 3454.4 (at most 3481.2)
    csb_bcast   die_area_um2: 4688.4 (at most 4740); power_mw: 19.395 (at most 33.55);
                cell_area_without_spares_um2: 1615.5 (at most 1616.1)
    mallet_csb  bench_events_per_cycle: 7.967 (at least 7.95); bench_staleness_max_cycles: 268 (at most 320);
                bench_event_latency_max_cycles: 7 (at most 9); event_latency_spread_cycles: 0 (at most 0);
                die_area_um2: 79825 (at most 80600); power_mw: 127.18 (at most 150);
                cell_area_without_spares_um2: 3997.1 (at most 4301)

The release bars then ran on the recorded databases in runs of their own
(``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``), the partitions side by side and the top after
them::

    SIGNOFF PASS csb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_bcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mallet_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

======================== ============ ============ ============
Figure                   csb_bank     csb_bcast    mallet_csb
======================== ============ ============ ============
setup slack, SS          +19.5 ps     +22.5 ps     +49.6 ps
hold slack, FF           +5.2 ps      +8.3 ps      +6.3 ps
static drop, VDD / VSS   0.202 /      0.174 /      1.114 /
                         0.179%       0.186%       0.752%
power at the workload    24.41 mW     19.40 mW     127.18 mW
cell area                3,471.2 um2  1,622.1 um2  4,069.9 um2
without spare cells      3,454.4 um2  1,615.5 um2  3,997.1 um2
synthesized cells        17,735       8,577        18,106
die area                 9,010 um2    4,688 um2    79,825 um2
lines / branches         100 / 100    100 / 100    100 / 100
mutants, all / control   100 / 95     100 / 100    96.7 / 90
======================== ============ ============ ============

Against release 1.1 (run 10) power fell by 37.2% in the bank, 42.2% in the
broadcaster and 37.5% at the top, and cell area without spare cells by 5.7%,
5.0% and 11.7%. The bench gave release 1.1's figures at every level: 7.967
events per cycle, staleness 268 and 289, 289 at gap 3 and latency 7 at all 20
pairs. ``make spare-table`` on these layouts lists the same spare cells at
the same places as the record *Spare cells of release 1.2*.

The last global routes ended 1 (bank), 1 (broadcaster) and 0 (top) tracks
over the derated capacity (``signoff/pending``, ``route_overflow``; run 14
gives their places and causes), and detailed routing with no violation at
every level. The top's own sign-off hold fell from +8.3 ps (run 13) to +6.3
ps, on the broadcaster's new views.

Own checks
----------

The scan chains of every level shifted (bank 15, broadcaster 9 and top 81
checks), each with chains 3 and 7 cut or inverted on purpose failing as they
must. The reset check passed 21 of 21, and its bad copy failed. ``make
measure`` passed every check: flat timing 20 of 20, clock arrival 404 of 404,
SLVT share 4 of 4 (3.88%), summed drop 4 of 4 and bench figures 36 of 36, and
each bad case failed. The summed drop::

    pass ir/mallet_csb+csb_bank/VDD: 1.114 + 0.202 = 1.316 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bank/VSS: 0.752 + 0.179 = 0.931 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VDD: 1.114 + 0.174 = 1.288 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VSS: 0.752 + 0.186 = 0.938 % (at most 2.5 %)

Flat timing, slack in ps (the verdict takes "top ref."; the first four
figures count the port budgets from the mean over every register)::

    mode   corner  setup  setup tns  hold  hold tns  setup top  views  top ref.  hold top  views  top ref.
    func   slow    25.3   0.0        20.2  0.0       49.6       42.4   25.3      21.3      21.5   20.2
    func   fast    231.4  0.0        8.1   0.0       230.7      233.5  233.5     6.3       10.1   10.1
    shift  slow    702.9  0.0        20.2  0.0       706.0      702.9  702.9     21.3      21.5   20.2
    shift  fast    823.1  0.0        8.1   0.0       824.3      823.1  823.1     6.3       10.1   10.1

On paths across partition boundaries the worst setup is 71.6 ps (a bank's
input-queue register into the top's ``scan_out[54]``) and the worst hold 13.3
ps (a bank's change output into the top's change stage).

The hand-off files of every level timed to their sign-off runs' worst slack
of every mode, corner, check and path group within 0.1 ps (bank), 0.3 ps
(broadcaster) and 0.2 ps (top), the bank's clock-crossing path delay group
included, and the bad case with one uncertainty changed failed::

    FAIL csb_bank/func/slow/setup: hand-off 9.5 ps, sign-off 19.5 ps

CI
--

CI ran on commit ade4d75 from a clean clone with a bare environment and an
empty home folder, and passed in 547 s.
