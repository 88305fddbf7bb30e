# ==========================================================================
# post_global_place.tcl
# Unit regions, then scan stitching, after global placement
# ==========================================================================

source $::env(FLOW_SCRIPTS)/regions.tcl
source $::env(FLOW_SCRIPTS)/fences.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
