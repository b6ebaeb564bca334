# Restitch the scan chain in placement order

source $::env(FLOW_SCRIPTS)/scan_insert.tcl

set chains {{clk scan_in scan_out}}
scan_stitch $chains
if {[scan_check scan_en $chains]} {
  error "scan check failed after restitching"
}
estimate_parasitics -placement
