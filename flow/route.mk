#==============================================================================
# route.mk  routing and finishing settings
#==============================================================================

# Antennas are repaired in the hook, with a margin, in place of the stage's
# own repair.
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Repairs on the detailed routes time them at sign-off's RC corners.
export PSYNC_RC_CORNERS = $(FLOW_DIR)/rc_corners.tcl
