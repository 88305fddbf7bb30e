# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# The bound ends a detailed route that does not converge, with its
# violations written for the sign-off run; a converging route ends sooner.
# Each antenna round is a further detailed route of 6 to 12 minutes.
export DETAILED_ROUTE_END_ITERATION = 12
export ANTENNA_REPAIR_ROUNDS        = 1
