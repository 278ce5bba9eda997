# clock: core_clk left out of the constraints.
delete_clock [get_clocks core_clk]
