# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# Nets between units that global placement put on opposite sides of a macro
# row cross it in the global route, where no layer can (runs 5 to 7). The
# project's global route stage keeps that overflow and leaves the detours
# through the channels to the detailed router, whose iterations are bounded
# so that a run ends with its remaining violations listed. The first pass
# of run 7 left 47,362 violations after its first iteration and 19,926
# after its second (9 and 6 minutes on eight threads).
export DETAILED_ROUTE_END_ITERATION = 2
