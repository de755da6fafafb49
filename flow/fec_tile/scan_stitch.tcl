source $::env(COMMON_SCAN_TCL)

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each chain stays in one clock domain: four decoder chains of equal length and one transmit chain. The
# decoder chains are assigned west to east, like their pins.
set decoder [scan_chain_order [scan_flops_in_domain $block clk] 4 [expr {4 * $row_height}]]
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [lindex $decoder $chain]
  scan_stitch $block "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
  puts "scan: chain $chain, [llength $flops] flops on clk"
}

set transmit [lindex [scan_chain_order [scan_flops_in_domain $block tx_clk] 1 [expr {4 * $row_height}]] 0]
scan_stitch $block tx_scan_in tx_scan_out $transmit
puts "scan: transmit chain, [llength $transmit] flops on tx_clk"

set unlinked 0
foreach inst [scan_flops $block] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked} {
  error "scan: $unlinked scan flops are on no chain"
}

# port buffers and the placer's buffers join the supplies
global_connect
