source constraints/evb_top_func.sdc

# A setup uncertainty longer than the core period leaves every core path negative.
set_clock_uncertainty -setup 13.0 [get_clocks clk]
