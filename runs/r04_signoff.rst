Run 4: whole sign-off runs
==========================

The sign-off command ran in full on each partition after routing (``signoff
run signoff/LEVEL.toml --record``). Reports are written to
``build/signoff/LEVEL``, and the main figures to ``runs/signoff.csv``.

Bank
----

The first whole run of ``csb_bank`` (commit 79f066d) passed every check that
ran, but failed because the pending list still held rows, written before any
routed layout existed, under which nothing failed any more::

    FAIL  slack        36 of 37 items passed, 213 s
            fail pending/*: nothing fails under the pending row *:slack: remove the row

With the rows removed, the second run (commit 70816c5) ended in
``SIGNOFF PASS csb_bank: 27 passed``.

Broadcaster
-----------

The first whole run of ``csb_bcast`` failed on two checks::

    FAIL  ir           1 of 2 items passed, 306 s
            fail drop/VDD: 0.509 % (at most 0.5), 3.56 mV at port[3].u_mirror.u_macro.u_macro (46.823, 14.496)
    FAIL  structure    5 of 6 items passed, 50 s
            fail constant_output: 31 constant outputs not listed under [[allow]] what = "constant_output": flit_data[16], ...

The drop peaked at a mirror macro, which draws its current through the M5
straps that cross its M4 rails and the M6 straps above them. The broadcaster's
M5 straps were widened from 0.12 to 0.216 um and its M6 straps from 0.288 to
0.576 um, at the same pitch. Flit bits 46 to 16 are zero by the flit format in
this build and are now listed as constant outputs with that reason. The second
run (commit 838c3eb) ended in ``SIGNOFF PASS csb_bcast: 27 passed``.

Results
-------

============================ ============ ============ ============
Figure                       csb_bank     csb_bcast    csb_bcast
                                          first run    second run
============================ ============ ============ ============
setup slack (ns)             0.0156       0.0269       0.0169
hold slack (ns)              0.0035       0.0048       0.0052
IR drop, worst rail          0.372%       0.509%       0.326%
power (mW)                   38.9         33.4         33.4
lines / branches covered     98.1 / 98.4  100 / 100    100 / 100
mutants caught, all/control  100% / 90%   100% / 80%   100% / 80%
verdict                      PASS         FAIL         PASS
============================ ============ ============ ============

Power and drop rest on the macros' typical-only views and the power per macro
that the limits give, so they are estimates. The drop is static, with each
partition fed at its own M6 pins, and the top's drop comes on top of it.

Top
---

With both partitions passing, the top ran in full on their views (commit
aad5d36, after the bank's M6 straps were widened and the top rebuilt on
them). It passed 26 checks, the partitions' runs included (``levels``), and
failed three::

    FAIL  ir           0 of 2 items passed, 1314 s
            fail drop/VDD: 4.2523 % (at most 2), 29.8 mV at u_bank0 (88.92, 202.008)
            fail drop/VSS: 4.4737 % (at most 2), 31.3 mV at u_bank1 (233.208, 203.496)
    FAIL  drc          3 of 7 items passed, 1543 s
            fail rule/M6.W.2: 541 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/M7.W.2: 142 of 'Max. horizontal width of M7 : 640nm' ...
    FAIL  electrical   10 of 13 items passed, 787 s
            fail slew/func/SS: 4 pins over; worst rebuffer5325/A 0.3481 ns (at most 0.32) ...
            fail port_buffers: 1 ports meet logic with no buffer or pad between: enq2_valid

An earlier run of the top, fed over the whole length of its M9 straps, read
2.27% on VDD with the banks' M6 straps at 0.288 um; widening them to 0.576 um
was the first fix. The feed was then changed to what the chip gives: bumps of
each rail 50 um apart, each a 16 um pad-sized group of points on the M9
straps, written by ``scripts/bump_sources.py``. With that feed the drop is
4.25% and 4.47%, at the banks. The current of each bank reaches its M6 supply
straps only through via stacks under the M9 straps, and the same stacks leave
landing pads on M6 and M7 wider than the 0.64 um that the deck allows. Both
misses call for a new top grid, which is open.

The slew and port-buffer misses are fixed by an ECO stage on the routed
database (commit 7891284): two buffers, one inverter resized and a buffer
behind ``enq2_valid``, every other cell locked, seven nets rerouted. The flow's
reports after it show no slew violation, setup 42.6 ps and hold 1.0 ps.

Flat timing of both levels together (``make measure``) reads setup +43.3 ps and
hold -2.1 ps at the fast corner, on ``ring_in_data`` into station 0, where the
top alone reads +1.1 ps. That miss is open too.

The top's run on the ECO database (commit 7891284) ended in ``SIGNOFF OPEN
mallet_csb: 27 passed; open: ir, drc``, with ``electrical`` and every timing
check passing and only the two misses of the grid left open.
