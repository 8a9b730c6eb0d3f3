#==============================================================================
# fill.tcl  filler cells after the routing repairs
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc

filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
