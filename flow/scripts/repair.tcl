# ==========================================================================
# repair.tcl
# Setup repair after placement resizing
# ==========================================================================

# Hold is left to the tree: with ideal clocks it would only add buffers
# that the tree makes useless. The detailed placement step that follows
# legalizes what this moves.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
