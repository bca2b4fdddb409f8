Run 9: refresh pacing as an ECO of the broadcaster
==================================================

Release 1.1 adds ``REFRESH_GAP`` (station 5, 0x2004) and per-macro refresh
pacing to the broadcaster. The change was made on the routed layout of release
1.0, which make builds in ``build/base`` from commit f1539dc's own files. The
bank and the top keep their released layouts.

The change
----------

The RTL adds four registers: ``u_registers.refresh_gap`` (8 bits),
``u_scanner.refresh_count`` (8 bits for each of the four mirror macros),
``u_scanner.refresh_allowed`` (one bit for each macro, registered a cycle
ahead of the decision from the count and the gap that the register holds
next) and the upper write data bits ``u_station.access_wdata[31:1]``. Release
1.0 kept only bit 0 of the station's write data, since no other register of
the broadcaster read the rest, so synthesis had removed 31 flip-flops that
the gap register now needs. The decision changes in one place: the scanner's
``refresh_enable`` becomes ``refresh_enable && refresh_allowed[target]``.

The patch
---------

``flow/csb_bcast.patch.v`` describes the new logic in terms of the QN outputs
of the released flip-flops. It is synthesized on its own (376 cells, 75 of
them flip-flops) and joined to the released database by
``flow/csb_bcast.eco.tcl``, which finds every object by query:

* Each of the 63 released registers that the patch reads gets one
  ``BUFx2`` at its QN, so its released paths see a single new load.
* Every load behind ``refresh_enable``'s QN whose logic reaches no register
  of ``u_registers`` moves to the new permit. Three do, among them the OR gate
  of the read request, whose logic reaches the pending bits, the pointers and
  the mirror macros. The read mux of ``CONTROL`` and the register's own hold
  logic stay.
* The D pins of ``u_registers.access_error`` and ``access_rdata[7:0]`` take
  a mux that returns the gap and its status for 0x2004.
* New cells start at the mean place of the cells that they connect to, and
  the legalizer puts them on free sites with every released cell locked.
* The 75 new flip-flops are scan flip-flops on the nearest of 40 clock leaves
  of ``clk`` that hold no port register (19 leaves taken, at most four new
  sinks each), each stitched into the chain link of the nearest scan
  flip-flop. Chains 2 and 3 grow to 344 and 373.
* Touched nets are rerouted incrementally, then setup and hold are repaired
  to 20 ps and 6 ps with the released cells dont-touch, and the touched nets
  are routed again.

The sign-off command compares the result with release 1.0 (``[frozen]``:
ports, pins, pin order, outline, placement and clock tree, with the added
registers listed as exceptions) and proves it equal to the new RTL's
synthesis (``equiv``) and to the RTL (``rtl``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 126 s
   cells_added 451  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 797

The 451 added cells are the 376 of the patch, 63 input buffers and 12 repair
buffers (2 for slew, 10 for hold). Detailed routing ended with no violation.

Slack
-----

Sign-off of the broadcaster, worst of each mode and corner:

========================== ================ ================
Figure                     Release 1.0      After the ECO
========================== ================ ================
Setup, func, SS            +31.5 ps         +30.4 ps
Hold, func, FF             +4.3 ps          +4.4 ps
Setup, shift, SS           +732.3 ps        +686.6 ps
Cell area                  1,697 um2        1,701 um2
========================== ================ ================

In the ECO's own timing the patch read -169.2 ps before repair, on the path
from the station's address through the 0x2004 decode and the gap compare to
``refresh_allowed``. Repair of the new cells alone brought it to +21.3 ps at
global route, and the routed layout reads +28.2 ps in the flow. The worst
setup path of the level stays a released one.

What failed on the way
----------------------

* The first rule moved every load of ``refresh_enable`` whose logic reached
  only scanner registers. It stopped on the OR gate that forms the read
  request, whose logic also reaches the mirror macros. The rule now moves
  every load that reaches none of the station's own registers.
* Repair of the whole design resized 317 cells, removed two buffers and
  padded 192 hold ends that met the margin. Repair is now held to failing
  paths and to ends under the margin.
* With released cells free to be sized, ``[frozen]`` placement failed on two
  moved cells (``_09418_``, ``output579``), the output path of ``ready``,
  whose register the patch loaded. Released cells are now dont-touch, and the
  input buffers keep the patch off the released nets. A later run still
  moved ``_10219_`` during repair, although it was dont-touch, so every
  released cell is put back to its place before each legalization.
* The gap compare first sat behind the 0x2004 decode (-141 ps). The patch
  now compares with the written value and with the held value side by side,
  and the decode only selects.
* Naming each input buffer's instance and net alike stopped the sign-off's
  netlist reader, which does not allow a cell and a wire of one name.
