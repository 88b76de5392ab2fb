source /opt/signoff/sdc.tcl
current_design case_top
create_clock -name clk -period 1000.0000 [get_ports {a}]
set_input_delay 100.0000 -clock [get_clocks {clk}] [get_ports {b}]
