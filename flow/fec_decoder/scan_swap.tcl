source $::env(COMMON_SCAN_TCL)

set block [ord::get_db_block]
set swapped [scan_swap_flops $block scan_en]
puts "scan: $swapped flops swapped for scan flops"
