Run 13: release 1.2
===================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
ff374f3 with ``build/`` empty, and ended with status 2 after 5,635 s
(94 minutes, with a CI run beside it for 8 of them). It laid out
both partitions and the top from their sources, ran the sign-off command on
both partitions side by side and on the top, shifted the scan chains of every
level, ran the reset check, ``make measure`` and its bad cases, wrote the
hand-off with its timing check and bad case, and redrew the pictures. The
status is that of the bank's hand-off timing check, the one own check that
failed; every other step passed or ended as the verdicts below say.

Three attempts came before it. The first, from commit 554febe, was stopped
before the top's sign-off. Its partitions' runs read the bank's setup at +5.2
ps and the broadcaster's at +11.8 ps (run 12), and its partitions differed
from the same partitions built alone, because the recursive makes inherited
the top's and the bank's settings (the top's port-net holds and clock-root
rule, the bank's pin strips). The second, from commit d03e75b, was stopped at
once to list the broadcaster's area goal as pending (commit 7eb063c). The
third, from 7eb063c, was stopped in the bank's layout when the inherited
settings were found. Commit ff374f3 runs every level's make without the
caller's settings, and a globally placed broadcaster built so was the same
file as one built alone.

Verdicts
--------

The recorded runs printed::

    SIGNOFF PASS csb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN csb_bcast (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mallet_csb (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The broadcaster's open item is its cell area goal::

    OPEN  goals        2 of 3 items passed, 0 s
            fail cell_area_without_spares_um2: 1648.4 (at most 1616.1) [open: ...]

and the top's ``levels`` check is open because the broadcaster's run is. The
top's goals passed (power 127.32 mW against at most 150, cell area 4,022.5
um2 without spares against at most 4,301.0).

The release bars then ran on the recorded databases in runs of their own
(``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``) for both partitions::

    SIGNOFF PASS csb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL csb_bcast (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The broadcaster's bars failed on its cell area goal alone, which the bars do
not let stand as open. The top's bars
were not run, since its recorded run is open through the broadcaster and the
bars allow nothing open.

Figures
-------

======================== ============ ============ ============
Figure                   csb_bank     csb_bcast    mallet_csb
======================== ============ ============ ============
setup slack, SS          +19.5 ps     +15.4 ps     +40.6 ps
hold slack, FF           +5.2 ps      +8.1 ps      +8.3 ps
static drop, worst rail  0.202%       0.174%       1.114%
power at the workload    24.41 mW     19.42 mW     127.32 mW
cell area                3,471.2 um2  1,654.9 um2  4,095.3 um2
without spare cells      3,454.4 um2  1,648.4 um2  4,022.5 um2
synthesized cells        17,735       8,577        18,088
die area                 9,010 um2    4,688 um2    79,825 um2
lines / branches         100 / 100    100 / 100    100 / 100
mutants, all / control   100 / 95     100 / 100    96.7 / 90
======================== ============ ============ ============

Against release 1.1 (run 10) power fell by 37% in the bank, 42% in the
broadcaster and 37% at the top, and cell area without spare cells by 5.7%,
3.1% and 11.2%. The bench gave release 1.1's figures at every level: 7.967
events per cycle, staleness 268 and 289, 289 at gap 3 and latency 7 at all 20
pairs. The spare cells of these layouts are listed in
:doc:`r13_spare_cells`.

The global routes ended 1 (bank), 3 (broadcaster) and 0 (top) tracks over
the derated capacity, and detailed routing with no violation at every level.
The top's clock gates number 173, the bank's 160 (8 on its register files)
and the broadcaster's 68 (8 on its register files). Behind them stand 4,216
of the bank's 5,042 synthesized flip-flops, 1,559 of the broadcaster's 2,563
and 3,718 of the top's 6,592.

Own checks
----------

The scan chains of every level shifted (bank 15, broadcaster 9 and top 81
checks), each with chains 3 and 7 cut or inverted on purpose failing as they
must. The reset check passed 21 of 21, and its bad copy failed. ``make
measure`` passed every check: flat timing 20 of 20, clock arrival 404 of 404,
SLVT share 4 of 4 (3.97%), summed drop 4 of 4 and bench figures 36 of 36, and
each bad case failed. The summed drop::

    pass ir/mallet_csb+csb_bank/VDD: 1.114 + 0.202 = 1.316 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bank/VSS: 0.753 + 0.179 = 0.932 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VDD: 1.114 + 0.174 = 1.288 % (at most 2.5 %)
    pass ir/mallet_csb+csb_bcast/VSS: 0.753 + 0.155 = 0.907 % (at most 2.5 %)

Flat timing, slack in ps (the verdict takes "top ref."; the first four
figures count the port budgets from the mean over every register)::

    mode   corner  setup  setup tns  hold  hold tns  setup top  views  top ref.  hold top  views  top ref.
    func   slow    25.3   0.0        26.1  0.0       40.6       34.6   25.3      23.8      26.1   26.1
    func   fast    230.6  0.0        10.0  0.0       231.9      231.3  229.4     8.3       10.0   10.0
    shift  slow    660.2  0.0        26.1  0.0       665.8      660.2  660.2     23.8      26.1   26.1
    shift  fast    801.7  0.0        10.0  0.0       804.0      801.7  801.7     8.3       10.0   10.0

The hand-off files of the broadcaster and the top timed to their sign-off
runs' worst slack of every mode, corner, check and path group within 0.4 ps.
The bank's missed in its path delay group, the bounds between ``clk`` and
``ring_clk``, and the bad case with one uncertainty changed failed::

    FAIL csb_bank/func/slow/setup/path delay: hand-off 722.7 ps, sign-off 726.5 ps
    FAIL csb_bank/func/fast/setup/path delay: hand-off 836.1 ps, sign-off 838.2 ps

On the worst such path (``u_ring_station.held_body[36]`` into
``access_address[4]``) the AO32 before the endpoint reads 64.5 ps on the
hand-off files and 54.8 ps at sign-off, with the cells before it equal to
0.1 ps. The cause was not found. Every other group of the bank is within
0.3 ps. The item stands in ``signoff/pending``.

Power by group
--------------

From the sign-off's per-instance power tables of this run
(``scripts/power_breakdown.py --root`` on the checkout), against release 1.1
(run 11), in mW:

=============== ==================== ==================== ====================
Group           csb_bank 1.1 / 1.2   csb_bcast 1.1 / 1.2  mallet_csb 1.1 / 1.2
=============== ==================== ==================== ====================
register files  23.39 / 12.67        23.41 / 10.44
flip-flops      5.91 / 2.64          3.55 / 2.62          8.53 / 4.88
clock tree      2.30 / 2.10          1.46 / 1.36          4.19 / 3.58
logic           1.24 / 1.00          1.13 / 1.00          1.98 / 1.81
partitions                                                188.91 / 117.06
power_mw        38.84 / 24.41        33.55 / 19.42        203.61 / 127.32
=============== ==================== ==================== ====================

The register files now draw their clock-pin energy at the duty of their
enables (bank reads 0.49 to 0.53 and writes 0.53 to 0.56, broadcaster reads
0.25 and writes 0.60 to 0.64), as run 11 expected (25.71, 19.69 and 132.85
mW). The registers of eight or more flip-flops that still load through a
hold multiplexer are those of the ring stations, the bank's register block,
the broadcaster's high-water counters and its input sample queues. The
script puts the saving of gating them all at about 0.2 mW a level.

CI
--

CI ran on commits 554febe and ff374f3 from clean clones with a bare
environment and passed (505 s and 497 s).
