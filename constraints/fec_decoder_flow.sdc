set period 941

source constraints/fec_decoder_clocks.sdc

# The flow leaves scan_en free, with no case analysis and no input delay, so that the shift paths get hold
# repair and the enable's net gets buffered for its load. Sign-off holds it by case analysis in each mode.
source constraints/fec_decoder_ports.sdc
