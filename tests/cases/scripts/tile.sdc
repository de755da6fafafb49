create_clock -name clk -period 941 [get_ports clk]
create_clock -name tx_clk -period 941 [get_ports tx_clk]
set_input_delay 0 -clock clk [get_ports {scan_en scan_in* tx_scan_in}]
set_output_delay 0 -clock clk [get_ports {scan_out* tx_scan_out}]
