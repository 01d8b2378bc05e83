# Flow settings that let signals onto the power layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
