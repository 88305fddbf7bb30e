# ==========================================================================
# route.mk
# Routing settings
# ==========================================================================

# The bound ends a detailed route that does not converge, with its
# violations written for the sign-off run. In run 9 (eight threads)
# iterations 0 to 3 took 36 minutes and left 457 violations, the 4th 39
# seconds for 249; the antenna round's route then stopped at its own 4th
# iteration with 500. Later iterations work on the few violations left, so
# the bound is 20. One antenna round left 4 nets over the ratio in run 18
# (27 before it) and the closure stage's round 1 (12 before it), so there
# are two, at about 5 minutes of routing each.
export DETAILED_ROUTE_END_ITERATION = 20
export ANTENNA_REPAIR_ROUNDS        = 2
