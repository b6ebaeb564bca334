# Routing capacity: the stock quarter held back on every layer left the
# buses from the north tiles to the sequencer and combiner overflowing over
# the north row on M6 and M7, so the upper layers keep back only a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
