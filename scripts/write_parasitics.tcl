#==============================================================================
# write_parasitics.tcl  final routes extracted at the sign-off RC corners
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(PARASITICS_ODB)

source flow/rc_corners.tcl
write_rc_corners $::env(PARASITICS_PREFIX) {slow fast} $platform/rcx_patterns.rules \
    $platform/lef/sg13g2_tech.lef
