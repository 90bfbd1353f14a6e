# the platform keeps a quarter of each layer's tracks from global routing; at that share one M6 edge came
# out a track over, with free tracks under it that the detailed router used, so global routing gets a
# little more of each layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.23

# the timing repair after global routing takes the repair's own options (tools/pnr_hooks.tcl) too
source $::env(PNR_HOOKS)
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args {*}[tsu_repair_options]
  }
}
