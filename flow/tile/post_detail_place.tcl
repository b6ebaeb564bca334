# Legalization lengthens some wide nets, so slew and setup are repaired once
# more on the legal placement and the changes legalized again. The scan
# enable tree is repaired with its case analysis lifted, as in resizing.

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair buffers join the supply nets here, so the placed database has no
# floating supply pin
global_connect
