set_clock_uncertainty -hold 310 [get_clocks clk_core]
