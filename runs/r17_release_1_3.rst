Runs 17 and 18: release 1.3
===========================

Run 17 was the first release run, from a clean checkout of commit 64243bd. Its
sign-off runs, own checks and release bars of the partitions passed, but
``make signoff`` ended with status 2: the hand-off of the broadcaster and the
top stopped on a missing ``pin_order.txt`` in ``build/eco/<level>``, and the
pictures of the ECO layouts were made with ``BUILD`` set to the ECO folder,
where the ECO stage's rules reached the flow's stages and began to lay the
top out again in that folder (it was stopped). Commit b6b8a2e copies the pin
order with the frozen start, draws the ECO pictures with a target of their
own, and keeps the ECO rules out of any make whose ``BUILD`` is not the
level's own folder. Run 18 repeated the whole run from a clean checkout of
b6b8a2e, and its figures are the release's.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
b6b8a2e with ``build/`` empty. It built release 1.2 of every level from the
tree's sources, laid release 1.3's change into the broadcaster's and the top's
routed databases, ran the sign-off command on the bank's release 1.2
configuration and the broadcaster's ECO configuration side by side and then on
the top's ECO configuration, and ran the scan, reset, ``make measure``, mask
and hand-off checks with their bad cases. In run 18 the layout stages of release 1.2,
with their views and GDS, took 18 minutes, and the ECO of both levels with
its synthesis, views and GDS 5 more. The DEFs that they wrote (the bank's and
the broadcaster's ``final.def``, the top's ``eco.def``) are equal byte for
byte to those of release 1.2's recorded run (run 15), so the ECO starts from
release 1.2 as released. The ECO repeated run 16 exactly: the same spare
cells, the same 8 and 7 rerouted nets and no router violation. Runs 17 and 18
gave the same figures at every level.

Verdicts
--------

The recorded runs of run 18 printed::

    SIGNOFF PASS csb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csb_bcast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mallet_csb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals of each ECO level::

    csb_bcast_eco   die_area_um2: 4688.4 (at most 4740); cells_added, cells_removed, cells_resized,
                    cells_moved: 0 (at most 0); setup_slack_ns: 0.021734 (at least 0.015);
                    hold_slack_ns: 0.008327 (at least 0.005); power_mw: 19.223 (19.2 to 19.59)
    mallet_csb_eco  bench goals as release 1.2's; die_area_um2: 79825 (at most 80600);
                    cells_added, cells_removed, cells_resized, cells_moved: 0 (at most 0);
                    setup_slack_ns: 0.049574 (at least 0.015); hold_slack_ns: 0.006253 (at least 0.005);
                    power_mw: 127.01 (125.91 to 128.45)

The release bars then ran on the recorded databases in runs of their own
(``signoff run signoff/NAME.toml --release --out
build/signoff_release/NAME``)::

    SIGNOFF PASS csb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_bcast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mallet_csb_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

======================== ============ ============ ============
Figure                   csb_bank     csb_bcast    mallet_csb
======================== ============ ============ ============
setup slack, SS          +19.5 ps     +21.7 ps     +49.6 ps
hold slack, FF           +5.2 ps      +8.3 ps      +6.3 ps
static drop, VDD / VSS   0.202 /      0.173 /      1.114 /
                         0.179%       0.186%       0.745%
power at the workload    24.41 mW     19.22 mW     127.01 mW
cell area                3,471.2 um2  1,622.1 um2  4,069.9 um2
synthesized cells        17,735       8,574        18,078
cells added, removed,    n/a          0, 0, 0, 0   0, 0, 0, 0
resized, moved
nets rerouted            n/a          8            7
lines / branches         100 / 100    100 / 100    100 / 100
mutants, all / control   100 / 95     100 / 100    96.7 / 95
======================== ============ ============ ============

The bank's figures are those of run 15. At the broadcaster, setup fell by 0.8
ps on release 1.2's worst path, whose input budget now counts from another
register near the mean clock arrival (run 16). The synthesized cells are
those of the patched RTL, which the ECO levels' ``equiv`` compares with; the
layouts keep release 1.2's cells. Power at the broadcaster and at the top is
0.9% and 0.1% under release 1.2 (19.40 and 127.18 mW): the figure runs write
``REFRESH_GAP`` = 0 at their start without waiting, and until the write lands
the first refresh records after the reset are paced at gap 3, so the
broadcaster's workload sends 96 fewer refresh flits. The bench gave release
1.2's figures at every level: 7.967 events per cycle, staleness 268 and 289,
289 at gap 3 and latency 7 at all 20 pairs.

The mutants check drew the same mutants as in release 1.2. The top's mutant
108 is now caught by the ``core_reset`` run. The top's 7 and 103 and the bank's
100 survive the check and are proved equivalent by
``tests/surviving_mutants_equivalent.py`` (design review, *Surviving mutants
of release 1.2*).

Own checks
----------

The scan chains of the bank's release 1.2 netlist and of the broadcaster's and
the top's ECO netlists shifted, each with chains 3 and 7 cut or inverted on
purpose failing as they must. The reset check passed 21 of 21 on the patched
RTL and on the ECO netlists, and its bad copy failed. ``make measure`` ran on
the ECO layouts and sign-off runs and passed every check: flat timing 20 of
20, clock arrival 404 of 404, SLVT share 4 of 4 (3.88%), summed drop 4 of 4
and bench figures 36 of 36, and each bad case failed. Flat timing, slack in ps
(the verdict takes "top ref."; the first four figures count the port budgets
from the mean over every register)::

    mode   corner  setup  setup tns  hold  hold tns  setup top  views  top ref.  hold top  views  top ref.
    func   slow    25.3   0.0        20.2  0.0       49.6       42.4   25.3      21.3      21.5   20.2
    func   fast    233.1  0.0        8.1   0.0       232.4      233.5  233.5     6.3       10.1   10.1
    shift  slow    702.9  0.0        20.2  0.0       706.0      702.9  702.9     21.3      21.5   20.2
    shift  fast    823.1  0.0        8.1   0.0       824.3      823.1  823.1     6.3       10.1   10.1

Masks
-----

``make masks`` passed, and its bad case with one moved cell failed on the 11
base layers that it lists. The layers that differ from release 1.2 are the
masks of release 1.3:

=============== =================================================== ===========
Level           Layers that differ                                  Base layers
=============== =================================================== ===========
csb_bcast       M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 (drawing) equal
mallet_csb      the same, in the top cell and in the broadcaster     equal
csb_bank        none                                                 equal
=============== =================================================== ===========

The tables of every layer are ``runs/r17_masks_csb_bcast.rst`` and
``runs/r17_masks_mallet_csb.rst``, which the comparison wrote. The
broadcaster merged into the top's GDS is the broadcaster's ECO GDS, and the
bank its release 1.2 GDS::

    digest csb_bcast of build/eco/mallet_csb/metal.gds: af5bac41b296705360e1fbb1822d68a4cfb7dae5c3fafecda9812f6472731d45
    digest csb_bcast of build/eco/csb_bcast/metal.gds: af5bac41b296705360e1fbb1822d68a4cfb7dae5c3fafecda9812f6472731d45
    PASS csb_bcast: equal to the top of build/eco/csb_bcast/metal.gds
    digest csb_bank of build/eco/mallet_csb/metal.gds: 103c595eb957d85bf1cf5d48506e4812f1322ca2d198045e81b510a4033f8d36
    digest csb_bank of build/csb_bank/final.gds: 103c595eb957d85bf1cf5d48506e4812f1322ca2d198045e81b510a4033f8d36
    PASS csb_bank: equal to the top of build/csb_bank/final.gds

The spare table (``make spare-table``) marks 3 of the broadcaster's 70 spare
cells and 2 of the top's 780 as in use, and none of the bank's 180. The run
record *Spare cells of release 1.3* is that table from run 18's layouts.

Hand-off
--------

The hand-off wrote the bank's files from its release 1.2 database and the
broadcaster's and the top's from their ECO databases and ECO sign-off runs,
and each manifest names the release of its files. The files of every level
timed to their sign-off runs' worst slack of every mode, corner, check and
path group within 0.1 ps (bank), 0.5 ps (broadcaster, hold at FF: 8.8 ps
against 8.3 ps) and 0.1 ps (top), and the bad case failed. The broadcaster's
and the top's LEF are equal to release 1.2's. The broadcaster's slow Liberty
view differs from release 1.2's in 1,362 of its 24,121 lines, in table
values and indices of its arcs, since the extraction around the rerouted nets
changed.

CI
--

CI ran on commit b6b8a2e from a clean clone with a bare environment and an
empty home folder, and passed in 508 s, with the design and bench checks of
both ECO configurations on the patched copies.
