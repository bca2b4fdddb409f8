Run 22: release 1.5
===================

Run 22 is the release run of release 1.5, from a clean checkout of commit
d581790. ``make signoff SIGNOFF_ARGS=--record`` with ``build/`` empty laid
both partitions out side by side (8 and 4 threads) and then the top, signed
the partitions off side by side and then the top, and ran the own checks and
the hand-off, with status 0 in 36 minutes. The release bars ran afterwards on
the same databases (``signoff run signoff/LEVEL.toml --release --out
build/signoff_release/LEVEL``). The DEFs of every level are equal byte for
byte to those of the development build of the same sources.

Cause and fix
-------------

Release 1.4 had three faults at its ports. Each level registered
``ring_rst_n`` and gave the copy to its ring station, so a word at a ring
input in the first ring cycle after a ring reset met a station still in
reset and was lost. ``csb_top_link`` counted a freed entry into its pending
count before it granted the credit, so the event link's loop was 6 cycles and
3 added sender stages cost 11% of the link's rate. A short core reset after a
station's acknowledge returned its core side to idle while the request was
still high, and the station captured the request again and rewrote the result
that the ring side samples without a synchronizer.

The stations and the top's ring return register now take the port's ring
reset. The link grants a credit for an entry freed in the same cycle when
nothing is pending. A core reset leaves an acknowledged access until its
request falls. Each fix has a test in the testbench that fails on release
1.4's RTL, and the station has a unit testbench with a bad case (``make
station-check``):

================================== ============================================ ===========================
Test                               Release 1.4's RTL                            Release 1.5
================================== ============================================ ===========================
``ring_reset``, first ring cycle   12 errors, no word returned at the top or    pass
                                   at the standalone bank
``latency``, credit loop           pulse at t + 3, 0.889 events per cycle with  pulse at t + 2, 1.000 with
                                   3 added stages                               0 to 3 added stages
``core_reset``, reads across the   status 2 with 0 at and after the             the value read before the
acknowledge                        acknowledge, stations 0, 3 and 5             reset
``make station-check``             9 of 49 cases rewrite the result             49 of 49 pass
================================== ============================================ ===========================

The first layout of the mended RTL missed the top's setup by 3.5 ps on the
path from ``rst_n`` to bank 1. The port reaches every partition without a
register, and the partitions' budget of 583 ps outside left the top's wire
113 ps, while the bank had placed its reset register 75 um from its pin. The
partitions now keep a quarter of the period for ``rst_n`` (625 ps outside),
and the top's wire gets 155 ps. A budget of 15% inside left the reset
register between -22 ps of hold and +15 ps of setup at its pin. The period
file was not an input of the layout stages, so a change of a budget there laid
nothing out again, and it now is.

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
     - +17.9 ps (release 1.4: +18.7)
     - +24.3 ps (+27.6)
     - +30.0 ps (+27.7)
   * - Hold (at least +5 ps)
     - +9.1 ps (+9.1)
     - +8.8 ps (+9.8)
     - +5.9 ps (+5.1)
   * - Power at the workload, TT
     - 27.60 mW (27.46)
     - 21.10 mW (21.03)
     - 143.15 mW (142.65), at most 150 mW
   * - Placed cell area without spares (um2)
     - 3,511.6 (3,503.4)
     - 1,631.6 (1,625.3)
     - 4,017.5 (4,038.5)
   * - Synthesized cells
     - 17,501
     - 8,552
     - 18,145
   * - Global route, tracks over
     - 1
     - 6
     - 1
   * - Hand-off timing against sign-off, largest difference
     - 0.7 ps
     - 0.1 ps
     - 0.1 ps

Flat timing with the port budgets counted from the top's registers: setup
+31.9 ps, hold +7.1 ps. Summed static drop: 1.45% (VDD) and 1.02% (VSS). SLVT
share of all cells, the bank counted four times: 9.86%. The testbench at
833 ps gives 7.978 events per cycle, staleness 272 at the workload and 289 at
gap 3, and latency 7 at every pair, spread 0. Coverage of lines and branches
is 100% at every level. The mutants check catches 30 of 30 and 19 of 20 at
the bank, 30 of 30 and 20 of 20 at the broadcaster, and 29 of 30 and 19 of 20
at the top, whose survivors are proved equivalent by
``tests/surviving_mutants_equivalent.py`` (every proof of its default set
proved on d581790).

``make full-load`` gives these figures (every link offered an event in every
cycle, 3,000 cycles, staleness from the port register to the four update
outputs):

================= ================ ================= =================
Load              Events per cycle Changes per cycle Staleness (cycles)
================= ================ ================= =================
every event a     3.00             3.00              556
change
random profiles   8.00             1.39              243
uniform           8.00             1.64              237
================= ================ ================= =================

The first load is above the broadcaster's change-rate ceiling of 3 changes
per cycle for the block, and misses both the event rate and the staleness
bound (pending item ``full_load_staleness``).

Unchecked or missed
-------------------

* The last global route is 1 track over at the bank and the top and 6 at the
  broadcaster (pending item ``route_overflow``), against 1 at every level in
  release 1.4. Detailed routing is clean at every level.
* The top's hold of +5.9 ps stands near its margin of +5 ps.
* CI does not synthesize the top.
