# Views for the top are written with port_driving_cell set to an empty string, because the abstract would
# otherwise count the driver into every arc of the clock port.
if {![info exists ::port_driving_cell]} {
  set ::port_driving_cell BUFx4_ASAP7_75t_R
}
if {$::port_driving_cell ne ""} {
  set_driving_cell -lib_cell $::port_driving_cell -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tx_clk_outside [at_mean_arrival tx_clk]
set port_max [expr {$port_share * $clk_period}]

# decoder interface
set decoder_inputs [get_ports {pos_data* pos_valid pos_first pos_header cfg_threshold* scan_in*}]
set decoder_outputs [get_ports {dec_data* dec_valid stat_corrected* stat_unsatisfied* scan_out*}]
set_input_delay {*}$clk_outside -max $port_max $decoder_inputs
set_input_delay {*}$clk_outside -min 0 $decoder_inputs
set_output_delay {*}$clk_outside -max $port_max $decoder_outputs
set_output_delay {*}$clk_outside -min 0 $decoder_outputs

# pass-through interface
set transmit_inputs [get_ports {tx_in_data* tx_in_valid tx_scan_in}]
set transmit_outputs [get_ports {tx_out_data* tx_out_valid tx_scan_out}]
set_input_delay {*}$tx_clk_outside -max $port_max $transmit_inputs
set_input_delay {*}$tx_clk_outside -min 0 $transmit_inputs
set_output_delay {*}$tx_clk_outside -max $port_max $transmit_outputs
set_output_delay {*}$tx_clk_outside -min 0 $transmit_outputs

# resets
# Each reset reaches all eight tiles from one top port, so the top takes most of the cycle and the tile keeps
# a smaller share of the period for its own fanout.
set reset_max [expr {$reset_share * $clk_period}]
set_input_delay {*}$clk_outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$tx_clk_outside -max $reset_max [get_ports tx_rst_n]
set_input_delay {*}$tx_clk_outside -min 0 [get_ports tx_rst_n]
