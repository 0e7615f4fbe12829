source flow/sdc/iex_cluster.func.sdc

# A margin that no path between tiles can meet: 1.2 ns of setup and 0.4 ns of hold.
set_clock_uncertainty -setup 1200 [get_clocks clk]
set_clock_uncertainty -hold 400 [get_clocks clk]
