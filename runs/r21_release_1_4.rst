Run 21: release 1.4
===================

Run 21 is the release run of the 1.2 GHz grade, from a clean checkout of
commit 3e7bf91. ``make signoff SIGNOFF_ARGS="--release --record"``
with ``build/`` empty laid out both partitions side by side (8 and 4 threads)
and then the top, with their views and GDS, in about 20 minutes. The sign-off
command then stopped each run at once, since it refuses to record figures and
judge the release bars in one run (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and the own
checks that read the sign-off runs failed behind it. ``make signoff
SIGNOFF_ARGS=--record`` on the same checkout and build folder found every
stage up to date, signed off the partitions side by side and then the top,
and ran the own checks and the hand-off, with status 0 in about 76 minutes. The release bars ran afterwards on
the same databases (``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``), whose record checks compare every figure with
the recorded runs and passed. The DEFs of every level (the partitions'
``final.def``, the top's ``eco.def``) are equal byte for byte to those of the
layouts of commit b42adf5 in run 20's last layout (run H) and of the top laid
out on them, so the flow repeats exactly at its pinned thread counts.

Verdicts
--------

The recorded runs printed::

    SIGNOFF PASS csb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csb_bcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mallet_csb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars printed::

    SIGNOFF PASS csb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csb_bcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mallet_csb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - csb_bank
     - csb_bcast
     - mallet_csb
   * - Setup, SS 833 ps (at least +15 ps)
     - +18.7 ps
     - +27.6 ps
     - +27.7 ps
   * - Hold (at least +5 ps)
     - +9.1 ps
     - +9.8 ps
     - +5.1 ps
   * - Power at the workload, TT
     - 27.46 mW
     - 21.03 mW
     - 142.65 mW (at most 150 mW)
   * - Energy per cycle against release 1.3 (run 18)
     - 22.87 pJ against 22.97 pJ (-0.4%)
     - 17.51 pJ against 18.09 pJ (-3.2%)
     - 118.83 pJ against 119.52 pJ (-0.6%), partitions included
   * - Placed cell area without spares (um2)
     - 3,503.4 (at most 3,627.1)
     - 1,625.3 (at most 1,696.3)
     - 4,038.5 (at most 4,197.0)
   * - Starting utilization
     - 50.9% (at most 53%)
     - 54.5% (at most 55%)
     - n/a
   * - Global route, tracks over
     - 1
     - 1
     - 1
   * - Hand-off timing against sign-off, largest difference
     - 0.5 ps
     - 0.5 ps
     - 0.2 ps

Flat timing from the top's registers: setup +17.3 ps, hold
+10.1 ps. Summed static drop: 1.45% (VDD) and 1.01%
(VSS). SLVT share of all cells, the bank counted four times: 9.61%.
The testbench at 833 ps gives 7.976 events per cycle,
staleness 266 at the workload, 289 in the directed worst
case and 289 at gap 3, and latency 7 at every pair, spread 0, the figures
that the locked testbench gave on release 1.3's RTL at 833 ps.

Vt and leakage
--------------

Synthesis maps to LVT alone, and the layout's repairs then take SLVT on the
paths that need it and RVT where a path has slack to spare or needs hold
(``make measure``, ``build/measure/slvt_share.log``). Leakage is at TT, the
top's without its partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 14 18

   * - Level
     - LVT
     - RVT
     - SLVT
     - Cells
     - Leakage (release 1.3)
   * - ``csb_bank``
     - 47.2%
     - 41.0%
     - 11.86%
     - 19,893
     - 0.564 mW (0.546)
   * - ``csb_bcast``
     - 30.0%
     - 66.9%
     - 3.05%
     - 9,820
     - 0.526 mW (0.526)
   * - ``mallet_csb``
     - 41.6%
     - 53.5%
     - 4.88%
     - 24,296
     - 0.038 mW (0.026)

The whole block, the bank counted four times, is 9.61% SLVT (at most 32%).

Own checks
----------

Each own check passed and failed on its bad case as it must:

* scan shift of every chain on the final netlists: bank 15, broadcaster 9,
  top 81 items, the cut and inverted chains 3 and 7 of each bad case failing,
* no control output unknown after both resets, in the RTL and on the final
  netlists (21 items each), the bad case failing on its 8 outputs,
* the periods of the design files, the RTL against release 1.3's (29 files
  equal), the top's LEF pins and outline against release 1.3's (all 1,021
  pins), the partitions' floorplans (57 and 39 items), each with its bad case,
* ``make measure``: flat timing 20 items, clock arrival 404, SLVT share 4,
  summed drop 4, bench figures 36, and each bad case,
* the spare table (18, 7 and 78 groups, none in use) and the hand-off of
  every level, with its timing against sign-off and its bad case.

Not checked
-----------

Global routing ends 1 track over its derated capacity at every level, so the
requirement of no overflow is not met (pending ``route_overflow``, run 20).
The broadcaster's mutant 101 survives (design review, section "Surviving
mutants of release 1.4").
