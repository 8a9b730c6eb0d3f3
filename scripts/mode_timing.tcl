#==============================================================================
# mode_timing.tcl  worst slack of each check in one mode
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(TIMING_CORNER)
set mode     $::env(SIGNOFF_MODE)
set libs     [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $libs $corner]} {
    error "mode_timing: unknown corner $corner"
}
lassign [dict get $libs $corner] cells sram_corner

read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_$sram_corner.lib
}
read_db $::env(STAGE_ODB)
source $platform/setRC.tcl

#------------------------------------------------------------------------------
# Parasitics and constraints
#------------------------------------------------------------------------------

# Port budgets follow the clock arrivals, so the wires are known before the
# constraints are read, and read again after them for the port loads.
proc stage_parasitics {} {
    switch $::env(STAGE_PARASITICS) {
        placement { estimate_parasitics -placement }
        extracted  {
            source flow/rc_corners.tcl
            read_rc_corners $::env(STAGE_SPEF) $::env(TIMING_CORNER)
        }
        default    { error "mode_timing: unknown parasitics $::env(STAGE_PARASITICS)" }
    }
}

stage_parasitics
set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(STAGE_SDC)
set_operating_conditions -analysis_type on_chip_variation
stage_parasitics

#------------------------------------------------------------------------------
# Worst path of each check
#------------------------------------------------------------------------------

proc check_of {end side} {
    set role [$end check_role]
    foreach check {recovery removal} {
        if {[string match *$check* $role]} {
            return $check
        }
    }
    expr {$side eq "max" ? "setup" : "hold"}
}

set worst [dict create]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
                     -sort_by_slack] {
        set check [check_of $end $side]
        set slack [get_property $end slack]
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
}

# SRAM inputs other than the clocks, whose hold has a margin of its own
set sram_worst ""
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$sram_worst eq "" || $slack < [lindex $sram_worst 0]} {
        set sram_worst [list $slack $name]
    }
}
if {$sram_worst ne ""} {
    dict set worst sram_hold $sram_worst
}

#------------------------------------------------------------------------------
# Rows
#------------------------------------------------------------------------------

set file [open $::env(MODE_ROWS) w]
dict for {check entry} $worst {
    lassign $entry slack endpoint
    set row [format "%s\t%s\t%s\t%.3f\t%s" $check $mode $corner $slack $endpoint]
    puts $file $row
    puts "mode_timing: $row"
}
close $file
