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
