#==============================================================================
# extract_routes.tcl  routed DEF extracted at the sign-off RC corners
#==============================================================================

# The layout tool's own extraction reads about 5 % more capacitance than
# sign-off's on most nets, and about 20 % more on the clock trunk, so the
# routes are extracted by OpenROAD from the stage's DEF, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(EXTRACT_DEF)

source [file join [file dirname [info script]] rc_corners.tcl]
write_rc_corners $::env(EXTRACT_PREFIX) {slow fast} $platform/rcx_patterns.rules \
    $platform/lef/sg13g2_tech.lef
