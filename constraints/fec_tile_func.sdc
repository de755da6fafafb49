set clk_period 941
set port_share 0.5
set reset_share 0.65

source constraints/fec_tile_clocks.sdc

# Scan enable is held low in mission mode, so that the scan flops capture their functional data and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/fec_tile_ports.sdc
