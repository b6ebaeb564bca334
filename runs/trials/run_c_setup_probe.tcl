# Probe of run C's worst setup path, in a session of the flow's 'run' target with PROBE_ODB and
# PROBE_MODE (grt: 5_1_grt.odb with global-route estimates; route: a routed database with its extraction)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
if {$::env(PROBE_MODE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} { read_spef -corner $corner $::env(OBJECTS_DIR)/eco_vt.spef }
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew input_pins} \
  -from {sequencer/holding[4].entries/due_stay[0]$_DFF_P_/CLK} -through sequencer/_1458_/Y -through sequencer/_1462_/Y -to sequencer/out_gate/gate_clone273/ENA
foreach n {sequencer/_1458_/A sequencer/_1458_/B sequencer/_1458_/C sequencer/_1458_/D sequencer/_1462_/A sequencer/_1462_/B sequencer/_1462_/C sequencer/_1462_/D sequencer/_1462_/E} {
  set pin [get_pins $n]
  set net [get_nets -of_objects $pin]
  puts "corr $n net [get_full_name $net]"
  report_net -corner slow [get_full_name $net]
}
report_worst_slack -max -corner slow
report_tns -corner slow
