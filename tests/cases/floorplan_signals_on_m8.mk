# Flow settings that let signals route on M8, above the block's top signal layer
export MAX_ROUTING_LAYER = M8
