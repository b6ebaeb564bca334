# Gated branches balanced, port budgets against the built tree, then the
# repair the flow skipped

# SDC_FILE is no longer set here, so the constraints come in as TOP_FLOW_SDC.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

source $::env(TOP_FLOW)/balance_gates.tcl
estimate_parasitics -placement

# The feeder's staging gate enables miss by far more than sizing can
# recover, so setup repair is bounded to keep it from circling on them.
repair_design_helper
repair_timing_helper -setup -max_iterations 400
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# Tree, balance and repair buffers came after the power grid.
global_connect
