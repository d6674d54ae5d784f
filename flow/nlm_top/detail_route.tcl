# The global router was given TopMetal1 with no capacity, so the detailed
# router gets the top's own signal layers back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
