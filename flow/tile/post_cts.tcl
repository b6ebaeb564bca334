# Port budgets against the built tree, then the repair the flow skipped

# SDC_FILE is no longer set here, so the constraints come in as TILE_SDC.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

# The scan enable tree is constant under the functional constraints, so its
# slew is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
