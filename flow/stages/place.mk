# ==========================================================================
# place.mk
# Placement settings
# ==========================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/repair.tcl

# The macro rows and the notch read as congestion to the placer's routing
# estimate, which then inflates cells without cause and triples the run.
export GPL_ROUTABILITY_DRIVEN = 0
