# Restitch the top's scan chains in placement order

source $::env(TOP_FLOW)/scan_chains.tcl

scan_stitch [top_scan_chains]
if {[scan_check scan_en [top_scan_chains]]} {
  error "scan check failed after restitching"
}
estimate_parasitics -placement
