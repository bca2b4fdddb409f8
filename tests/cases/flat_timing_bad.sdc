# A setup uncertainty of 150 ps on the core clock, far above the 30 ps of the
# constraints, must leave the flat setup check of mode func short.
set_clock_uncertainty -setup 150 [get_clocks clk]
