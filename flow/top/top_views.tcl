# Hand-off abstract of the top, one timing corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/timing_views.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "top views: one corner a session, got '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set views $::env(TOP_VIEW_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::block_views 1
set ::clock_tree_built 1
source_without_driving_cells $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Edges at the top's ports
#
# The SDC drives every port from a BUFx2_ASAP7_75t_R, which into run PE's
# port nets gives clk 20.3, 27.9 and 42.9 ps, reg_clk 30.5, 41.9 and
# 64.0 ps, and the data ports up to 7.6, 10.1 and 15.2 ps (FF, TT, SS).
# Every early path in the view starts from an ideal edge, and every late
# one from those edges rounded up to 5 ps, so that the views are never
# faster than the conditions that the top was signed off in. The driving
# cell itself is left out, because its delay would go into every arc.
set slowest_edges [dict get {slow {45 65 20} typical {30 45 15} fast {25 35 10}} $view_corner]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk reg_clk}} continue; set port }]
bound_port_edges [get_ports clk] [lindex $slowest_edges 0] [get_ports reg_clk] [lindex $slowest_edges 1] \
  $data_inputs [lindex $slowest_edges 2]

set lib $views/mld_top_$view_corner.lib
write_timing_model -scene $view_corner -library_name mld_top_$view_corner $lib
correct_timing_view $lib $data_inputs "top views" -at_port_load

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mld_top.lef
}
puts "top views: $lib"
