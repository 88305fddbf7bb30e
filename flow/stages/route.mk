# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# Setup reads about 0.6 ns worse from global-route estimates than after the
# tree or after extraction here, so repair waits for the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# Nets between units that global placement put on opposite sides of a macro
# row cross it in the global route, where no layer can (runs 5 to 7). The
# project's global route stage keeps that overflow and leaves the detours
# through the channels to the detailed router, whose iterations are bounded
# so that a run ends with its remaining violations listed.
export DETAILED_ROUTE_END_ITERATION = 12
