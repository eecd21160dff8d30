# Bad bank settings: routing may climb to M7, which the top keeps for itself.
export DESIGN_NAME = tl1_bank
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
