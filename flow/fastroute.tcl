# Metal2 carries most pin access, so it is derated hardest. Derated further,
# the partition's nets between the array north of the upper survivor memory
# and the traceback channel below it could not all pass the side gaps, and
# global routing kept 63 gcells of overflow.
set metal2_adjustment 0.5
if { [info exists ::env(GRT_METAL2_ADJUSTMENT)] } {
  set metal2_adjustment $::env(GRT_METAL2_ADJUSTMENT)
}
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
