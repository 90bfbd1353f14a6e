# the platform keeps a quarter of each layer's tracks from global routing; at that share one M6 edge came
# out a track over, with free tracks under it that the detailed router used, so global routing gets a
# little more of each layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.23
