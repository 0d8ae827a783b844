source constraints/sst_top.sdc

# Half a period more setup uncertainty than the target, so that the flat check must fail.
set_clock_uncertainty -setup 3.78 [get_clocks core_clk]
