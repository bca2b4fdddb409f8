Run 10: release 1.1
===================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
475b49f with ``build/`` empty, and ended with status 0 after 5,579 s (93
minutes, with a CI run beside it for the first 14). It built release 1.0 in
``build/base`` from commit f1539dc's own files, took the bank's and the top's
layouts from there, synthesized the broadcaster's new RTL and its patch, ran
the broadcaster's ECO (run 9) and merged the top's GDS with the broadcaster's
new one. It then ran the sign-off command on both partitions side by side and
on the top, shifted the scan chains of every level, ran the reset check,
``make measure`` and its bad cases, wrote the hand-off with its timing check
and bad case, and redrew the pictures. Only the broadcaster's picture changed.
The release bars then ran on the recorded databases in runs of their own
(``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``), the partitions' beside the top's recorded run.

A first attempt from commit b9c92be was stopped when the broadcaster's
sign-off found no ``build/csb_bcast/synth.v``: the ECO read only
the patch's own synthesis, so nothing made the new RTL's netlist that
``size`` and ``equiv`` read. The ECO stage now depends on it (commit
475b49f), and the run above started again from an empty ``build/``. The
DEF files of both attempts were the same as those of the working build, and
the bank's the same as release 1.0's own run.

Verdicts
--------

The recorded runs printed::

    SIGNOFF PASS csb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csb_bcast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mallet_csb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs printed::

    SIGNOFF PASS csb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_bcast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mallet_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The broadcaster's runs hold ``frozen`` against its release 1.0 layout.

======================== ============ ============ ============
Figure                   csb_bank     csb_bcast    mallet_csb
======================== ============ ============ ============
setup slack, SS          +21.3 ps     +30.4 ps     +68.3 ps
hold slack, FF           +2.2 ps      +4.4 ps      +6.3 ps
static drop, worst rail  0.370%       0.326%       1.768%
power at the workload    38.8 mW      33.6 mW      203.6 mW
synthesized cells        21,755       9,353        26,381
die area                 9,010 um2    4,688 um2    79,825 um2
utilization              55.0%        59.0%        57.4%
lines / branches         100 / 100    100 / 100    100 / 100
mutants, all / control   100 / 90     100 / 100    96.7 / 95
======================== ============ ============ ============

The bank's and the top's figures are release 1.0's, as their layouts are.
The mutants check still lists the bank's 99 and 107 and the top's 29 and 100
as survivors of its samples; ``tests/surviving_mutants_equivalent.py`` proves
them equivalent (design review, *Surviving mutants of release 1.0*).

Own checks
----------

The scan chains of every level shifted (bank 12, broadcaster 6 and top 78
checks), each with chains 3 and 7 cut or inverted on purpose failing as they
must. The broadcaster's chain lengths are those that its ECO reported. The
reset check passed 21 of 21, and its bad copy failed. ``make measure`` passed
every check: flat timing 20 of 20, clock arrival 404 of 404, SLVT share 4 of 4
(7.05%), summed drop 4 of 4 and bench figures 36 of 36, and each bad case
failed. The summed drop::

    pass ir/mallet_csb+csb_bank/VDD: 1.768 + 0.341 = 2.109 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bank/VSS: 1.292 + 0.370 = 1.662 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VDD: 1.768 + 0.326 = 2.094 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VSS: 1.292 + 0.285 = 1.577 % (at most 2.5 %)

Flat timing, slack in ps (the verdict takes "top ref."; the first four
figures count the port budgets from the mean over every register)::

    mode   corner  setup  setup tns  hold  hold tns  setup top  views  top ref.  hold top  views  top ref.
    func   slow    34.7   0.0        21.4  0.0       68.3       64.5   34.7      28.5      29.0   21.4
    func   fast    232.6  0.0        0.6   0.0       233.9      233.4  233.4     6.3       6.5    5.7
    shift  slow    666.6  0.0        21.4  0.0       672.7      666.6  666.6     28.5      29.0   21.4
    shift  fast    804.3  0.0        0.6   0.0       806.9      804.3  804.3     6.3       6.5    5.7

Against release 1.0 the flat hold at the fast corner went from +6.5 to +5.7
ps counted from the top's registers, and from +0.5 to +0.6 ps from the mean
over every register. Setup is unchanged.

Hand-off
--------

The hand-off files of each level alone timed to the sign-off run's worst
slack of every mode, corner, check and path group within 0.4 ps (the limit is
2 ps), and the bad case with one uncertainty changed failed. The top::

    Mode  Corner Setup Sign-off Hold Sign-off
    func  slow   68.1  68.3     28.6 28.5
    func  fast   233.8 233.9    6.3  6.3
    shift slow   672.7 672.7    28.6 28.5
    shift fast   807.0 806.9    6.3  6.3

CI
--

CI ran on commits b9c92be and 475b49f from clean clones with a bare
environment and passed (1,039 s and 829 s).
