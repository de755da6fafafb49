# After global placement: the regions are released and the scan chains stitched by location
# (scan_stitch.tcl), then the scan enable gets its tree (scan_enable_tree.tcl).
source $::env(TOP_FLOW)/scan_stitch.tcl
source $::env(TOP_FLOW)/scan_enable_tree.tcl
