# Port budgets against the built tree, then the repair the flow skipped

# SDC_FILE is no longer set here, so the constraints come in as TOP_FLOW_SDC.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Tree and repair buffers came after the power grid.
global_connect
