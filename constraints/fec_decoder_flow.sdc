set period 941

source constraints/fec_decoder_clocks.sdc

# The flow leaves scan_en free, with no case analysis and no input delay, so that the shift paths get hold
# repair and the enable's net gets buffered for its load. Sign-off holds it by case analysis in each mode.
source constraints/fec_decoder_ports.sdc

# Flow only, not sign-off: scan inputs enter a tile's chain through the top's buffers alone. Flat timing of
# run top-10 read their hold up to 4 ps worse than sign-off on the tile's views (shift, FF: -4.5 against
# -0.85 ps); the cause of that difference is not yet found. The flow repairs them against 15 ps more.
set_input_delay {*}$decoder_clock -min -15 [get_ports {scan_in[*]}]
set_input_delay {*}$transmit_clock -min -15 [get_ports {tx_scan_in[*]}]
