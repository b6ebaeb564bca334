# Setup repair at placement, on ideal clocks

estimate_parasitics -placement
repair_timing_helper -setup
