# Probe (not in the flow): hold delay buffers on run PE's routed database, routed
# in a fresh session by the metal-only ECO steps of the sign-off command's notes
# on closing (signoff help closing): incremental global route, new cells,
# wires of the touched nets destroyed, end of the incremental route, detailed route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/eco_procs.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(OBJECTS_DIR)/eco_vt.spef }
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 1.0]
set pins {}
foreach e $ends { lappend pins [get_full_name [$e pin]] }
set ends {}
puts "probe: [llength $pins] hold endpoints below 1 ps at fast"
set block [ord::get_db_block]
set net_sigs [dict create]
foreach net [$block getNets] { if {[$net getSigType] ni {POWER GROUND}} { dict set net_sigs [$net getName] [eco_net_signature $net] } }
set inst_masters [dict create]
foreach inst [$block getInsts] { dict set inst_masters [$inst getName] [[$inst getMaster] getName] }
log_cmd global_route -start_incremental -allow_congestion
remove_fillers
eco_legalize_new {}
set dbu [$block getDbUnitsPerMicron]
set n 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { puts "probe: skip $name (not a pin)"; continue }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 40.0} { puts "probe: skip $name (setup slack $slack)"; continue }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  incr n
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name probe_holdbuf_$n -net_name probe_holdnet_$n
}
puts "probe: $n hold buffers"
eco_legalize_new $inst_masters
filler_placement $::env(FILL_CELLS)
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $net_sigs $name] || [dict get $net_sigs $name] ne [eco_net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
}
puts "probe: $rerouted nets to route again"
log_cmd global_route -end_incremental -allow_congestion
global_connect
set_thread_count 8
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/probe_drc.rpt -droute_end_iter 8 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_1_probe_hold.odb
puts "probe: done"
