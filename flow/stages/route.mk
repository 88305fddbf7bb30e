# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# A clean global route lets the detailed router converge; the bound only
# ends a run that does not.
export DETAILED_ROUTE_END_ITERATION = 30
export ANTENNA_REPAIR_ROUNDS        = 3
