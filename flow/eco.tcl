#==============================================================================
# eco.tcl  timing repair on the detailed routes
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The repair step works on the detailed routes, and the report step times its
# result once that has been extracted again.
set step $::env(ECO_STEP)
if {$step ni {repair report}} {
    error "eco: unknown step $step"
}
load_design [expr {$step eq "repair" ? "5_2_route.odb" : "5_2_eco.odb"}] 5_1_grt.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set eco   $::env(RESULTS_DIR)/eco
file mkdir $eco

set ::clock_tree_built 1
source $::env(PSYNC_FLOW_SDC)
source $::env(FASTROUTE_TCL)

#------------------------------------------------------------------------------
# Parasitics of the routes at the sign-off RC corners
#------------------------------------------------------------------------------

# The routes were extracted outside this session (extract_routes.tcl).
source $::env(PSYNC_RC_CORNERS)

#------------------------------------------------------------------------------
# Timing summary
#------------------------------------------------------------------------------

# SRAM inputs other than the clocks, whose hold is the stage's first target
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_inputs [lsearch -all -inline -not -regexp [lmap pin $sram_inputs { get_full_name $pin }] {/A_CLK$}]

proc sram_hold {} {
    global sram_inputs
    set worst 1e9
    set where ""
    foreach name $::sram_inputs {
        set slack [get_property [get_pins $name] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
            set where $name
        }
    }
    list $worst $where
}

proc summary {tag} {
    foreach corner {slow fast} {
        foreach {check label} {max setup min hold} {
            set slack [worst_slack -$check -corner $corner]
            set tns [total_negative_slack -$check -corner $corner]
            puts [format "eco %-6s %-4s %-5s worst %7.3f  total %9.3f" $tag $corner $label $slack $tns]
        }
    }
    lassign [sram_hold] slack pin
    puts [format "eco %-6s SRAM inputs worst hold %7.3f at %s" $tag $slack $pin]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {$step eq "report"} {
    read_rc_corners $eco/after {slow fast}
    summary after
    exit
}

read_rc_corners $eco/before {slow fast}
summary before

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

proc snapshot_instances {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc snapshot_nets {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
        }]]
        dict set found [$net getName] $pins
    }
    return $found
}

set instances_before [snapshot_instances]
set nets_before      [snapshot_nets]

global_route -start_incremental

# Setup is repaired up to the functional margin of 1.0 ns. Hold into this
# kit's SRAMs needs 0.1 ns in hand at the fast corner, and every other
# endpoint gets the same margin, since the buffers are cheap.
repair_design
repair_timing -setup -setup_margin 1.0 -repair_tns 100
repair_timing -hold -hold_margin 0.10 -setup_margin 0.05

# Cells the repair left alone stay where they are.
set instances_after [snapshot_instances]
set locked {}
dict for {name before} $instances_before {
    if {[dict exists $instances_after $name] && [dict get $instances_after $name] eq $before} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

#------------------------------------------------------------------------------
# Changes
#------------------------------------------------------------------------------

set instances_after [snapshot_instances]
set nets_after      [snapshot_nets]
set log [open $::env(REPORTS_DIR)/5_2_eco_changes.txt w]

set counts [dict create added 0 removed 0 resized 0 moved 0 nets 0]
dict for {name after} $instances_after {
    if {![dict exists $instances_before $name]} {
        puts $log "instance added    $name [lindex $after 0]"
        dict incr counts added
    } else {
        set before [dict get $instances_before $name]
        if {[lindex $before 0] ne [lindex $after 0]} {
            puts $log "instance resized  $name [lindex $before 0] -> [lindex $after 0]"
            dict incr counts resized
        } elseif {$before ne $after} {
            puts $log "instance moved    $name [lindex $after 0]"
            dict incr counts moved
        }
    }
}
dict for {name before} $instances_before {
    if {![dict exists $instances_after $name]} {
        puts $log "instance removed  $name [lindex $before 0]"
        dict incr counts removed
    }
}

# A net is routed again where its pins, their cells or their places changed.
set rerouted {}
dict for {name after} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $after} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
    puts $log "net rerouted      $name"
    dict incr counts nets
}
close $log
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
      [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts nets] nets rerouted"

#------------------------------------------------------------------------------
# Routes of the changed nets
#------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [regexp -all {violation type} [read [set file [open $drc_report]]]]} {
    close $file
    error "eco: the router left violations, see $drc_report"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log

#------------------------------------------------------------------------------
# Result
#------------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
