Run 16: release 1.3 as a metal-only ECO
=======================================

Release 1.3 changes the reset value of the broadcaster's ``REFRESH_GAP`` from 0
to 3 and the top's ``ID`` from 0x43534201 to 0x43534202, through the spare
cells of the release 1.2 layouts. The bank is not changed. Run 16 laid the
change into the routed release 1.2 databases of run 15 (commit ade4d75, rebuilt
unchanged from the present tree) and signed off the broadcaster's ECO
configuration. The top's ECO configuration ran its logic, timing and layout
groups. The figures of the release come from run 17, which repeats this from a
clean checkout.

The change
----------

``eco/rtl.patch`` changes two constants, the reset value of ``refresh_gap`` in
``csb_bcast_registers`` and ``BLOCK_ID`` in ``csb_top_regs``, and
``eco/tb.patch`` the testbench's two expected values. ``make eco-sources``
applies both to copies in ``build/eco/src``. ``flow/metal.tcl`` reads the
broadcaster's ``final.odb`` and the top's ``eco.odb``, and the edits of each
level (``flow/csb_bcast.metal.tcl``, ``flow/mallet_csb.metal.tcl``) find every
object by query:

* Broadcaster: the D logic of ``refresh_gap[0]`` and ``[1]`` ends in an AND2
  with a copy of the core reset. The core reset register's QN and the buffers
  behind it give 19 copies of the reset and 6 of its inverse. The copy nearest
  the two registers (``net312``, 1.8 um away) drives a spare inverter, and each
  D input becomes an AO22 of its present logic (A1 and A2) and the inverted
  reset (B1 and B2).
* Top: ``is_id`` is the D input of ``read_id``. Each of ``read_value[0]`` and
  ``[1]`` takes an XOR2 of its present D logic with it.

Each spare is the unused one of its kind whose centre lies nearest the mean of
the cells that it joins. Its inputs leave the group's tie net, which stays on
the group's other cells.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 16 34

   * - Level
     - Spare cell
     - Kind
     - Place (um)
     - Function
   * - csb_bcast
     - ``spare_2_inv1``
     - ``INVx1_ASAP7_75t_R``
     - 9.612, 30.510
     - inverted core reset, ``eco_core_reset``
   * - csb_bcast
     - ``spare_2_mux``
     - ``AO22x1_ASAP7_75t_R``
     - 10.800, 30.510
     - D of ``refresh_gap[0]``, ``eco_refresh_gap_0``
   * - csb_bcast
     - ``spare_5_mux``
     - ``AO22x1_ASAP7_75t_R``
     - 10.800, 50.490
     - D of ``refresh_gap[1]``, ``eco_refresh_gap_1``
   * - mallet_csb
     - ``spare_54_xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 31.266, 150.390
     - D of ``read_value[0]``, ``eco_read_value_0``
   * - mallet_csb
     - ``spare_65_xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 11.286, 170.370
     - D of ``read_value[1]``, ``eco_read_value_1``

The second AO22 stands 16.8 um from its register, since group 2's was taken
by bit 0, and the XORs about 20 um from theirs, as the spare grid allows.

Routing
-------

Only the nets whose pins changed lost their wires: the D nets before the
change, the reset copy or ``is_id``, the new nets and the groups' tie nets.
The router then routed them and nothing else. A comparison of the DEFs net by
net finds exactly these nets changed.

========== ============================================================ ========== ==========
Level      Nets rerouted                                                Router     Time
========== ============================================================ ========== ==========
csb_bcast  8: ``_04124_``, ``_04127_``, ``net312``, ``spare_2_low``,       0 markers  under 1 s
           ``spare_5_low`` and the three new nets
mallet_csb 7: ``_13804_`` (``is_id``), ``_13807_``, ``_13825_``,          0 markers  under 1 s
           ``spare_54_low``, ``spare_65_low`` and the two new nets
========== ============================================================ ========== ==========

The sign-off's frozen check compared ports, pins, pin order, outline, base
layers and clock tree with the copies of the release 1.2 DEFs:

.. code-block:: text

   csb_bcast_eco   PASS  frozen  6 of 6 items passed
                   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 8
   mallet_csb_eco  PASS  frozen  6 of 6 items passed
                   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 7

Timing of the changed ends
--------------------------

Worst path into each changed D input in the flow's timing (setup at SS, hold
at FF, mode func), before the change on the release 1.2 parasitics and after
it on the ECO's extraction:

================================ ============ ============ ============ ============
D input                          Setup before Setup after  Hold before  Hold after
================================ ============ ============ ============ ============
``refresh_gap[0]`` (csb_bcast)   +424.6 ps    +355.8 ps    +61.2 ps     +77.6 ps
``refresh_gap[1]`` (csb_bcast)   +413.0 ps    +344.6 ps    +68.7 ps     +87.8 ps
``read_value[0]`` (mallet_csb)   +411.5 ps    +311.8 ps    +50.8 ps     +75.8 ps
``read_value[1]`` (mallet_csb)   +291.4 ps    +217.0 ps    +42.9 ps     +69.7 ps
================================ ============ ============ ============ ============

After the change the worst setup path into ``refresh_gap[0]`` is the new one
from ``core_reset_n``. No hold repair was needed, so no spare buffer was
taken. The worst slack of each level is that of release 1.2: the broadcaster
+21.7 ps setup and +8.3 ps hold, the top +49.6 ps and +6.3 ps. The
broadcaster's worst setup path is release 1.2's (+22.5 ps), from
``chg2_level[2]`` to ``port[2].u_input.sample_level[2]``, with the same cells
and wires. Its input budget counts from the register nearest the mean clock
arrival. The new wires' coupling moved that mean by 0.005 ps, so another
register became the nearest, whose clock comes 0.8 ps later.

Masks
-----

``make masks`` compared each level's GDS with release 1.2's, layer by layer
and cell by cell. At the broadcaster and at the top, M1 drawing (the landing
of the new V1 cuts), M2 to M6 and V1 to V5 differ, and every base layer, V0
and the pin layers are equal. The bank cell in the top's GDS equals the bank's
release 1.2 GDS, and the broadcaster cell equals the broadcaster's
``metal.gds``:

.. code-block:: text

   PASS csb_bcast: only metal and via layers differ (19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, ...)
   PASS csb_bank: no layer differs
   digest csb_bcast of build/eco/mallet_csb/metal.gds: af5bac41b296705360e1fbb1822d68a4cfb7dae5c3fafecda9812f6472731d45
   digest csb_bcast of build/eco/csb_bcast/metal.gds: af5bac41b296705360e1fbb1822d68a4cfb7dae5c3fafecda9812f6472731d45
   PASS csb_bcast: equal to the top of build/eco/csb_bcast/metal.gds
   gds_layers_bad: failed as expected

The bad case is a copy of the broadcaster's release 1.2 GDS with its first tap
cell moved by 0.054 um. The comparison fails on the 11 base layers that the
case lists.

What was not run here
---------------------

The top's ECO configuration ran only its logic, timing and layout groups in
run 16, with the release 1.2 testbench, whose workload fails on the patched
design (``empty flit in slot 1 of macro 1``, since the gap is 3 from reset),
so its power and drop were not read. The broadcaster's full run failed only
``record``, since ``runs/signoff.csv`` had no row for its configuration. Run
17 covers both.
