# ==========================================================================
# fastroute.tcl
# Global routing layers
# ==========================================================================

# Signals stay on Metal1 to Metal5; the router starts on Metal2 and reaches
# Metal1 only through cell pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The capacity adjustments belong to the global route stage alone
# (global_route.tcl), so that trying them reruns no earlier stage.
