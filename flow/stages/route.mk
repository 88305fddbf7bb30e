# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# Setup reads about 0.6 ns worse from global-route estimates than after the
# tree or after extraction here, so repair waits for the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
