set period 941

source constraints/fec_decoder_clocks.sdc

# mission mode holds scan_en low, so the scan muxes and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

source constraints/fec_decoder_ports.sdc

# scan enable
set_input_delay {*}$decoder_clock -max [expr {0.40 * $period}] [get_ports scan_en]
set_input_delay {*}$decoder_clock -min 0 [get_ports scan_en]
