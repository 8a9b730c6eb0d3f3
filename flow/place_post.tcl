#==============================================================================
# place_post.tcl  steps after global placement
#==============================================================================

set flow_dir [file dirname [file normalize [info script]]]

# Scan chains
source [file join $flow_dir scan_stitch.tcl]
