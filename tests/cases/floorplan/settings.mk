# Flow settings with a routing layer above M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export OUTLINE_UTILIZATION = 48
