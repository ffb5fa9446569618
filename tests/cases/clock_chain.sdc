# the clock alone, for the clock check on the case layout
create_clock -name clk_core -period 7.936 [get_ports clk_core]
