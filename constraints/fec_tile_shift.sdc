set clk_period 5000
set port_share 0.4
set reset_share 0.4

source constraints/fec_tile_clocks.sdc

# Scan enable is held high while the chains shift, so that every scan flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/fec_tile_ports.sdc
