set period 941

source constraints/fec_decoder_clocks.sdc

# The flow leaves scan_en free, with no case analysis, so that the shift paths get hold repair. Sign-off holds
# it low in mission mode and times it in shift mode.
source constraints/fec_decoder_ports.sdc

# Flow only, not sign-off: scan_en changes only in test, and sign-off's shift mode times it at the shift
# period of 5 ns with a budget of 40% from clk (constraints/fec_decoder_shift.sdc). The flow has one mode, at
# the mission period, so the enable's maximum input delay here is the shift budget less the difference of
# the periods, which gives its paths the same setup requirement as in shift mode, 3 ns, with no timing
# exception; its minimum input delay is shift's, so that hold repair sees the SE pins nearest the port. Left
# with no input delay (run top-17), the enable was timed in no flow step, and its buffering became chains of
# up to 40 buffers that missed the shift cycle by 1.29 ns (runs/fec_decoder_scan_enable.rst).
set shift_period 5000
set_input_delay {*}$decoder_clock -max [expr {0.40 * $shift_period - ($shift_period - $period)}] [get_ports scan_en]
set_input_delay {*}$decoder_clock -min 0 [get_ports scan_en]

# Flow only, not sign-off: scan inputs enter a tile's chain through the top's buffers alone. Flat timing of
# run top-10 read their hold up to 4 ps worse than sign-off on the tile's views (shift, FF: -4.5 against
# -0.85 ps); the cause of that difference is not yet found. The flow repairs them against 15 ps more.
# An engineering change sets ::flow_margins to 0 to judge its edits against sign-off's budgets alone.
if {![info exists ::flow_margins] || $::flow_margins} {
  set_input_delay {*}$decoder_clock -min -15 [get_ports {scan_in[*]}]
  set_input_delay {*}$transmit_clock -min -15 [get_ports {tx_scan_in[*]}]
}

# Flow only, not sign-off: the resets enter every tile unregistered, through the strip's buffers. Flat timing
# of run top-11 eco read rst_n into tile 7 34 ps worse at SS than sign-off on the tile's views (-22.4 against
# +11.9 ps): the derates of the tile's own clock and data paths are not in its Liberty model. The flow
# repairs both resets against 40 ps more of input delay.
if {![info exists ::flow_margins] || $::flow_margins} {
  set_input_delay {*}$decoder_clock -max [expr {0.40 * $period + 40}] [get_ports rst_n]
  set_input_delay {*}$transmit_clock -max [expr {0.40 * $period + 40}] [get_ports tx_rst_n]
}


# Flow only, not sign-off: scan_en's hold at the SE pins nearest the port reads worse in sign-off than in
# the flow's repair at global route. On run top-18 the worst read +31.6 ps at FF on global-route parasitics
# (one corner loaded, as sign-off times it), +10.2 ps on the flow's extraction after the boundary change,
# and -1.7 ps in sign-off's shift mode, on its own extraction and with its own pick of the register that
# the port budgets count from at FF. The flow repairs scan_en's hold against 40 ps more.
if {![info exists ::flow_margins] || $::flow_margins} {
  set_input_delay {*}$decoder_clock -min -40 [get_ports scan_en]
}
