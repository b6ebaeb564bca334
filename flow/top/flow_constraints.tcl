# Flow constraints: the functional mode with the scan enable free

source $::env(TOP_FUNC_SDC)

# Sign-off holds scan_en by case analysis in each mode. The flow leaves it
# free so that the enable tree is buffered and the shift paths into SI get
# hold repair. The tree only has to settle within the 6 ns that a 100 MHz
# shift cycle leaves after the tester's 4 ns.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay 6000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Hold paths out of the tiles lost up to 13 ps between the flow's last
# repair and sign-off (run PE), more than the flow's margin leaves them, so
# the flow times the tiles' own arcs 3% shorter on early paths than
# sign-off does. Only paths that leave a tile get the extra margin.
set_timing_derate -early -cell_delay 0.92 [get_cells -filter "ref_name == mld_tile" *]
