# Hand-off abstract of the top, one timing corner a session

source $::env(SCRIPTS_DIR)/util.tcl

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
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner -library_name mld_top_$view_corner $views/mld_top_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mld_top.lef
}
puts "top views: $views/mld_top_$view_corner.lib"
