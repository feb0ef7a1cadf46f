export PARTITION_MASTER      = voq_partition
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export PIN_LAYER_WEST_EAST   = M4
export PIN_LAYER_NORTH_SOUTH = M5
export LONG_NET_LAYERS       = M5-M7
