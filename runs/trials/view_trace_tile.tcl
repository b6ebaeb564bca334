# The tile alone as tile_views.tcl times it when it writes the fast view
# (openroad): arrivals at one output, with the derates that
# write_timing_model sets aside and without them

source [file dirname [info script]]/view_trace_common.tcl

set out_dir [setting OUT_DIR]
set port [setting PORT]
file mkdir $out_dir
foreach file [corner_liberty fast] { read_liberty $file }
read_db build/mld_tile/results/asap7/mld_tile/base/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
set ::tile_views 1
source constraints/mld_tile.sdc
read_spef build/mld_tile/results/asap7/mld_tile/base/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set out [open $out_dir/tile_fast_[string map {[ _ ] _} $port].rpt w]
set options [list -to [get_ports $port] -format full_clock_expanded -fields {slew cap input_pins} -digits 4]
puts $out "with the tile's derates"
puts $out [capture { report_checks -path_delay min {*}$options }]
puts $out [capture { report_checks -path_delay max {*}$options }]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_load 0 [all_outputs]
puts $out "without derates or output load, as write_timing_model times it"
puts $out [capture { report_checks -path_delay min {*}$options }]
puts $out [capture { report_checks -path_delay max {*}$options }]
close $out
