# ofe_top global routing layers and derates, applied before every global route

# The top routes signals on Metal1 to TopMetal2, as the plan has it. The
# vectors leave the horizontal channel through its 37.8-um east mouth, whose
# horizontal tracks they nearly fill, so the derates stay light there: Metal1
# keeps half its tracks beside the cells' pins and rails, Metal2 a third for
# the cells' pin access, Metal3 85% and the layers above all of theirs.
# Global routing trials on the clock-tree database of r12: 476 overflows with
# Metal2 to TopMetal2 and 0.3 on Metal3 and 0.15 on Metal4 and Metal5; 34 with
# 0.15 and none above; none, in 13 iterations, with Metal1 added at 0.5.
proc derate_layers {} {
  set_routing_layers -signal Metal1-TopMetal2
  set_global_routing_layer_adjustment Metal1 0.5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1-TopMetal2 0.0
}

# Every global route of the top's stages (routing and eco) takes these
# derates
if {[info commands kit_global_route] eq ""} {
  rename global_route kit_global_route
  proc global_route {args} {
    derate_layers
    kit_global_route {*}$args
  }
}

