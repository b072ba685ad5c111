# Global routing derates every layer by 15%, not the platform's 25%. At 25%
# the slice kept about 230 overflows in a few gcells beside the extent banks
# while using a quarter of its tracks; at 15% it routed with none.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.15
# A level may keep its clock nets on the upper layers (MTT_CLOCK_LAYERS), where
# the tree's wire estimate lies.
if {[info exists ::env(MTT_CLOCK_LAYERS)]} {
  set_routing_layers -clock $::env(MTT_CLOCK_LAYERS)
} else {
  set_routing_layers -clock $layers
}
set_routing_layers -signal $layers
