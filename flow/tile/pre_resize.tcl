# Scan enable is constant under the functional constraints, so the design
# repair would leave its net of several thousand SE pins unbuffered. We lift
# the case analysis for repair_design alone and restore it afterwards.

unset_case_analysis [get_ports scan_en]
