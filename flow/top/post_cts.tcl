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

# Long data wires came out of routing far over the slew limit where the
# global router detoured them (run PE: 552 ps on a 275 um net across the
# north strip), so no signal net runs further than this without a repeater.
repair_design -max_wire_length $::env(SIGNAL_WIRE_LIMIT) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper -setup -max_iterations 400
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# Tree, balance and repair buffers came after the power grid.
global_connect
