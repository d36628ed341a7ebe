# Flat timing bad case (ps, fF)
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports rx_valid]
set_output_delay -clock core_clk 0 [get_ports tx_valid]
