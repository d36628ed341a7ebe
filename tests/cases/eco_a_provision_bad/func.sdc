# lane stand-in without an assembler or release engine
create_clock -name core_clk -period 943 [get_ports core_clk]
set_input_delay 300 -clock core_clk [get_ports in_valid]
set_output_delay 300 -clock core_clk [get_ports out_valid]
