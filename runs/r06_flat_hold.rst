Run 6: flat hold on the ring inputs
===================================

Flat timing of both levels (the top's netlist after its ECO linked with the
partitions' routed netlists, every level with its own parasitics) read hold
-2.1 ps at the fast corner on ``ring_in_data`` into ``u_station.in_data``, a
register of the top, where the top alone on the partitions' views read +1.1 ps
(sign-off) and +1.5 ps (the flow's parasitics). The path lies wholly in the top.

Cause
-----

Input and output delays count from the register nearest the mean arrival of
their clock over the registers that a session sees. The top's run on views sees
only the top's 300 ``ring_clk`` registers. The flat session also sees the 1,187
ring station registers inside the partitions, which hang on a shorter branch of
the tree (mean 137.6 ps at the fast corner, against 144.4 ps for the top's
registers). The mean falls from 144.4 to 139.0 ps and the reference moves into
bank 1, so the external input delay starts 3.6 ps earlier. Every other edge of
the path is the same in both sessions::

    views: 134.18 ^ ring_out_data[0]$_DFFE_PP_/CLK             -> 0.00 134.18 v input external delay
    flat:  130.55 ^ u_bank1/u_ring_station.held_body[9]$_DFFE_PP_/CLK -> 0.00 130.55 v input external delay
    both:  1.37 ring_in_data[34] (in) | 15.96 input3866/Y | 15.78 _35210_/Y
    both:  154.50 ^ u_station.in_data[34]$_DFFE_PP_/CLK | 8.00 uncertainty | 6.11 library hold time
    slack: views 1.54 (MET), flat -2.09 (VIOLATED)

Clock source latency, driving cell, derates, the capture clock (154.50 ps),
reconvergence pessimism and the load of the partitions' clock pins are equal.
With the top's reference register, the flat session reads exactly the views'
+1.54 ps. The rest, down to +1.1 ps, is the difference between the flow's
extraction and sign-off's.

The same cause moves output paths: for ``deq0_credit`` at the slow corner the
clock path shared by the launching register and the reference earns 28.25 ps
of credit on views and 8.57 ps flat.

Fix
---

The port budgets are a contract on the top's port registers, and the top's
sign-off and its hand-off views count them from the top's own registers. The
flat timing now counts them the same way and judges that session; the figures
with the mean over every register stay in its report. With the same
reference, the largest difference between the top on views and the flat design
over every port path is 1.5 ps in hold (partition inputs and outputs) and 4.5
ps in setup (the partitions' scan outputs, which have over 100 ps of slack).
The top's flow now repairs hold to 6 ps and setup to 10 ps, which covers these
differences and the 0.4 ps between the flow's extraction and sign-off's at the
fast corner.

================================= ========== ========== ========= =========
Port paths                        Hold loss, Setup loss Hold loss Setup loss
                                  mean over  mean over  top's     top's
                                  all regs   all regs   reference reference
================================= ========== ========== ========= =========
core inputs                       -6.7       9.7        0.0       0.0
core outputs                      36.2       19.2       0.0       0.0
ring inputs                       3.6 (fast) -4.5       0.0       0.0
ring outputs                      15.4       31.5       0.0       0.0
scan inputs and outputs           36.2       21.2       1.0       4.5
partition inputs and outputs      17.6       11.6       1.5       4.5
================================= ========== ========== ========= =========

The loss is the slack on views minus the flat slack, in ps, the largest over
the pins of a group and both modes, on the databases of commit 7891284.
