# Functional constraints with 9 ns of setup uncertainty on core_clk, more than its period
source constraints/hpf_func.sdc
set_clock_uncertainty -setup 9.0 [get_clocks core_clk]
