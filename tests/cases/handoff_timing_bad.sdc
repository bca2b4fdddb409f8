# A setup uncertainty of 40 ps on clk, 10 ps above the hand-off's, must move
# the setup slack of every clk path group away from the sign-off's.
set_clock_uncertainty -setup 40 [get_clocks clk]
