# Scan flops in before placement

source $::env(TOP_FLOW)/scan_chains.tcl

# The chains are stitched by name here so that port buffering sees the scan
# ports in use, and again in placement order after global placement.
scan_swap scan_en
scan_stitch [top_scan_chains]
