# Sign-off's constraints at SS as its timer held them (port budgets from its own reference register, derates
# and loads), with scan_en left free, so that the scan paths' hold is judged as well.
set signoff_sdc [open $::env(ECO_SIGNOFF_SDC)]
set text [read $signoff_sdc]
close $signoff_sdc
set free_sdc $::env(RESULTS_DIR)/eco_signoff_free_scan.sdc
set stream [open $free_sdc w]
foreach line [split $text \n] {
  if {[regexp {^set_case_analysis .*scan_en} $line]} continue
  puts $stream $line
}
close $stream

# the timer wrote them in ns
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $free_sdc
set_cmd_units -time ps -capacitance fF
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
