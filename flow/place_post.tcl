#==============================================================================
# place_post.tcl  steps after global placement
#==============================================================================

set flow_dir [file dirname [file normalize [info script]]]

# Spare cells, whose flops the chains take in
source [file join $flow_dir spares.tcl]

# Scan chains
source [file join $flow_dir scan_stitch.tcl]

# Reset trees, before the placement's repair
source [file join $flow_dir reset_tree.tcl]

# Clock gates by their registers
source [file join $flow_dir gate_place.tcl]
