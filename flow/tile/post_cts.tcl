# Port budgets against the built tree, then the repair the flow skipped

# SDC_FILE is no longer set here, so the constraints come in as TILE_SDC.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# From here on the flow leaves scan_en free, as the top level does, so that
# its tree is repaired for the shift mode's slew at every later stage. The
# constraints written at the end of this stage carry that into routing.
unset_case_analysis [get_ports scan_en]

# The SRAM's two port clocks each hang on a single gate with no tree below
# it, and a one-drive gate gave them 320 ps of slew at global route.
foreach gate [get_cells {store.write_gate.gate store.read_gate.gate}] {
  replace_cell $gate ICGx4_ASAP7_75t_L
}

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
