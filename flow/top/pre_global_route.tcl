# Routing capacity: the stock quarter held back on every layer left the
# buses from the north tiles to the sequencer and combiner overflowing over
# the north row on M6 and M7, so the upper layers keep back only a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# The tree's non-default rules come off. With them, the congested router
# dropped them one clock net at a time and restarted its first extra round
# after each, for over 40 rounds.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "pre global route: non-default rules taken off $dropped nets"

# Setup repair after global routing is bounded, as after the tree. Unbounded,
# it circled for over 20 minutes at -150 ps on the combiner's partial sums,
# which no sizing or buffering reaches, and held back the hold repair.
#
# It removes no buffer. On run C it took 39 out, among them the repeater
# that split the 280 um wire from holding 4's due flag to the sequencer's
# output gate logic. The global route's estimate read that wire at 94 ps
# and the extraction at 135 ps, and the path was the top's worst setup miss
# after routing (-66.7 ps at SS, runs/top_run_c.rst).
proc repair_timing_helper {args} {
  set margins {}
  append_env_var margins SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var margins HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var margins TNS_END_PERCENT -repair_tns 1
  log_cmd repair_timing -setup -max_iterations 400 -skip_buffer_removal {*}$margins -verbose
  log_cmd repair_timing -hold {*}$margins -verbose
}
