# the partition's flop clocked 600 ps late, so the path into it meets setup and misses hold
create_clock -name clk -period 2000 [get_ports clk]
set_clock_latency 600 [get_pins u_part/part_flop/CLK]
set_input_delay 0 -clock clk [get_ports in_data]
set_output_delay 0 -clock clk [get_ports out_data]
