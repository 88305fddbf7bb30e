# ==========================================================================
# fastroute.tcl
# Global routing layers and capacity adjustments
# ==========================================================================

# Signals stay on Metal1 to Metal5; the router starts on Metal2 and reaches
# Metal1 only through cell pins. Metal2 is kept light, since it carries most
# pin access and crowding it slows detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
