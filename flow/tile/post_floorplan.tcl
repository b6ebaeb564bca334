# Scan flops in before placement, and the reserved M5 bands

source $::env(FLOW_SCRIPTS)/scan_insert.tcl
source $::env(FLOW_SCRIPTS)/m5_bands.tcl

# The chain is stitched by name here so that port buffering sees both scan
# ports in use; it is stitched again in placement order after global placement.
scan_swap scan_en
scan_stitch {{clk scan_in scan_out}}

m5_block_bands
