#==============================================================================
# report_timing.tcl  setup and hold of a stage at one corner
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(TIMING_CORNER)
set libs     [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells sram_corner

read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_$sram_corner.lib
}

read_db  $::env(STAGE_ODB)

# Behind the tree the clocks are propagated and port budgets follow it.
set ::clock_tree_built [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl

# Wires as the stage knows them: placed, globally routed or extracted
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {
        source flow/rc_corners.tcl
        read_rc_corners $::env(STAGE_SPEF) $corner
    }
    default        { error "report_timing: unknown parasitics $parasitics" }
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

check_setup -verbose

puts "corner $corner"
report_worst_slack -max -digits 3
report_tns         -max -digits 3
report_worst_slack -min -digits 3
report_tns         -min -digits 3

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
