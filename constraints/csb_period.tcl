# The functional clock periods in ps. This is the one place that gives them:
# the constraints of every level and mode source this file, and the scripts
# and design files read it (scripts/period.py writes and checks the periods in
# design.json and designs/*.json).
set func_clk_period 833
set func_ring_period 4000

# Every partition port is registered at both ends, in the partition and in the
# top or the next partition. The logic at each end (input buffer and decode,
# or clock-to-output and output buffer) does not shrink with the period, and
# the port registers stand up to 35 ps from the mean clock arrival, so each
# end keeps 30% of the period (250 ps, against 235 ps at 941 ps) and the top's
# wiring between two partitions the rest (333 ps). The ring keeps a quarter of
# its own period at each end.
set partition_core_outside [expr {$func_clk_period - round(0.30 * $func_clk_period)}]

# rst_n is the one core input that reaches the partitions from a port of the
# top without a register, so its outside holds the chip's 470 ps as well as
# the top's wire from the port at the foot of the spine to the partition's pin
# (up to 240 um). Each partition keeps a quarter of the period (208 ps) to its
# reset register, which leaves the top's wire 155 ps. Less inside leaves the
# register too little room between setup and hold at its pin.
set partition_reset_outside [expr {$func_clk_period - round(0.25 * $func_clk_period)}]
set partition_ring_outside [expr {$func_ring_period - round($func_ring_period / 4.0)}]

# In mode func the scan ports carry only the chains' ends, which nothing
# captures: the scan multiplexers pass functional data, and the chip's test
# logic takes the outputs in mode shift alone. They keep a quarter of the
# period outside, the share of a registered port's own logic, and the rest
# covers the wire to the first or from the last flip-flop of a chain, which
# stands wherever the chain's placement leaves it.
set scan_core_outside [expr {round($func_clk_period / 4.0)}]
