# Legalization lengthens some wide nets, so slew and setup are repaired once
# more on the legal placement and the changes legalized again.

estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
