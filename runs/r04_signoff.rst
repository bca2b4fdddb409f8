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
