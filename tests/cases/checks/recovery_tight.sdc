# Functional constraints with 20 ns of setup uncertainty on the core clock, which
# turns every recovery check on it negative
source constraints/func.sdc
set_clock_uncertainty -setup 20.0 [get_clocks core_clk]
