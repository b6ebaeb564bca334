# Setup repair at placement, on ideal clocks

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup
