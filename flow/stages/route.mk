# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# The bound ends a detailed route that does not converge, with its
# violations written for the sign-off run. Iterations 0 to 4 take about 25
# minutes on eight threads, and each antenna round is a further detailed
# route of 6 to 12 minutes.
export DETAILED_ROUTE_END_ITERATION = 4
export ANTENNA_REPAIR_ROUNDS        = 1
