# A bad case of scripts/period.py: a level whose limits give the period of release 1.3.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
