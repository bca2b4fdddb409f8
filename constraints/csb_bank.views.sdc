# The top ties bank_id and only the ring station reads it, so the views carry
# no arc from it. Under the bound without clock latency in the functional
# constraints, its setup arcs would credit the bank's ring_clk insertion delay.
set_false_path -from [get_ports {bank_id[*]}]
