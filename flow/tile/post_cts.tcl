# Port budgets against the built tree, then the repair the flow skipped

# SDC_FILE is no longer set here, so the constraints come in as TILE_SDC.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
