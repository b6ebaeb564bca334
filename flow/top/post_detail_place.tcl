# Repair on the legal placement, then supply connections for the new cells

# Setup repair and legalization move and resize cells after the electrical
# repair, which left several hundred slew misses at the slow corner, so
# both repairs run once more and their changes are legalized again.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Port, repair and scan-enable buffers came after the power grid, so they
# join the supply nets here.
global_connect
