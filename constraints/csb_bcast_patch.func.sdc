set clk_period 941

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 60 [get_clocks clk]

# Every input is a flip-flop of the broadcaster, whose QN comes about 80 ps
# after a clock that arrives up to 30 ps later than the patch's own. The
# permit joins the scanner's decision logic, which leaves it a third of the
# period.
set_input_delay -clock clk 110 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 600 [get_ports {refresh_permit refresh_permit_n}]
set_output_delay -clock clk 300 [get_ports {error_patched rdata_patched[*]}]
set_load 5 [all_outputs]
