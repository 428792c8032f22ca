# ============================================================================
# place_post.tcl - scan stitching and spares after global placement
# ============================================================================

source $::env(FLOW_ROOT)/common/scan_stitch.tcl
source $::env(FLOW_ROOT)/common/spares.tcl
