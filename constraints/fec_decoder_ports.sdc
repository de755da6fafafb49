# The hand-off views are written with port_driving_cell set to an empty string, because the abstract would
# otherwise count the driver into every arc of the clock port.
if {![info exists ::port_driving_cell]} {
  set ::port_driving_cell BUFx4_ASAP7_75t_R
}
if {$::port_driving_cell ne ""} {
  set_driving_cell -lib_cell $::port_driving_cell -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Port budgets count from the mean clock arrival of the top's own registers. Flat timing across both levels
# (scripts/flat_timing.tcl) sees the tiles' flops as well, and names the register nearest the top's mean in
# ::port_reference, so that it times the same budgets that the top is signed off against.
if {[info exists ::port_reference]} {
  set decoder_clock [dict get $::port_reference clk]
  set transmit_clock [dict get $::port_reference tx_clk]
} else {
  set decoder_clock [at_mean_arrival clk]
  set transmit_clock [at_mean_arrival tx_clk]
}

# ingress from the equalizer
set ingress [get_ports {ing_data[*] ing_valid ing_frame}]
set_input_delay {*}$decoder_clock -max [expr {0.40 * $period}] $ingress
set_input_delay {*}$decoder_clock -min 0 $ingress

# egress to the host-side PCS
set egress [get_ports {egr_data[*] egr_valid egr_frame}]
set_output_delay {*}$decoder_clock -max [expr {0.50 * $period}] $egress
set_output_delay {*}$decoder_clock -min 0 $egress

# decoder reset and decoder-domain scan
set decoder_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$decoder_clock -max [expr {0.40 * $period}] $decoder_inputs
set_input_delay {*}$decoder_clock -min 0 $decoder_inputs
set decoder_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$decoder_clock -max [expr {0.40 * $period}] $decoder_outputs
set_output_delay {*}$decoder_clock -min 0 $decoder_outputs

# pass-through in, west edge
set transmit_in [get_ports {tx_in_data[*] tx_in_valid}]
set_input_delay {*}$transmit_clock -max [expr {0.45 * $period}] $transmit_in
set_input_delay {*}$transmit_clock -min 0 $transmit_in

# pass-through out, east edge
set transmit_out [get_ports {tx_out_data[*] tx_out_valid}]
set_output_delay {*}$transmit_clock -max [expr {0.45 * $period}] $transmit_out
set_output_delay {*}$transmit_clock -min 0 $transmit_out

# transmit reset and transmit-domain scan
set transmit_inputs [get_ports {tx_rst_n tx_scan_in[*]}]
set_input_delay {*}$transmit_clock -max [expr {0.40 * $period}] $transmit_inputs
set_input_delay {*}$transmit_clock -min 0 $transmit_inputs
set transmit_outputs [get_ports {tx_scan_out[*]}]
set_output_delay {*}$transmit_clock -max [expr {0.40 * $period}] $transmit_outputs
set_output_delay {*}$transmit_clock -min 0 $transmit_outputs
