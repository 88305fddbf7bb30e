# ==========================================================================
# place.mk
# Placement settings
# ==========================================================================

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/repair.tcl

# The macro rows and the notch read as congestion to the placer's routing
# estimate, which then inflates cells without cause and triples the run.
export GPL_ROUTABILITY_DRIVEN = 0

# With the unit regions, the timing-driven placer's own buffering stopped
# on RSZ-2008 (wire step options empty). Placement is wirelength-driven;
# the repair after resizing and after the tree works on timing.
export GPL_TIMING_DRIVEN = 0
