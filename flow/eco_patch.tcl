#==============================================================================
# eco_patch.tcl  functional patch on a routed layout
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix $::env(ECO_PREFIX)
set log    [open $::env(REPORTS_DIR)/eco_changes.txt w]

set ::clock_tree_built 1
source $::env(PSYNC_FLOW_SDC)
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# eco_registers and eco_gates, from the netlist of the changed RTL
source $::env(ECO_CONES)

#------------------------------------------------------------------------------
# Start state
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
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
        }]]
        dict set found [$net getName] $pins
    }
    return $found
}

proc is_filler {inst} {
    string match "FILLER_*" [$inst getName]
}

set instances_before [dict filter [snapshot_instances] script {name value} {
    expr {![string match "FILLER_*" $name]}
}]
set fillers_before [dict filter [snapshot_instances] script {name value} {
    string match "FILLER_*" $name
}]
set nets_before [snapshot_nets]

# The router follows every edit from here on.
global_route -start_incremental

# Registers by their names without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ ""} $base] $inst
    }
}

#------------------------------------------------------------------------------
# References to nets of the layout
#------------------------------------------------------------------------------

set scan_masters {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set new_nets [dict create]
set reused   [dict create]
set reference_register ""

proc new_net {name} {
    global new_nets block prefix
    if {![dict exists $new_nets $name]} {
        set existing [$block findNet $name]
        if {$existing ne "NULL"} {
            error "eco: net $name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    dict get $new_nets $name
}

proc is_buffer {inst} {
    string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# A port's own net feeds only the buffer at its pin, whose output net carries
# the loads.
proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        return [output_net [[lindex $iterms 0] getInst]]
    }
    return $net
}

# Net at the root of the buffer tree that a net belongs to
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
}

# A signal that repair has spread over a buffer tree is taken from the net of
# that tree with a free load nearest the reference register, to keep within
# the fanout limit of 8.
proc tree_net {net} {
    global reference_register
    set net [tree_root $net]
    lassign [$reference_register getLocation] x0 y0
    set best ""
    set best_distance 1e18
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver ""
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[is_buffer $inst]} {
                lappend queue [output_net $inst]
            }
        }
        if {$driver eq "" || [input_loads $current] >= 8} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
            set best $current
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net of the tree of [$net getName] has a free load"
    }
    return $best
}

proc resolve {ref} {
    global registers block prefix new_nets reference_register
    lassign [split $ref :] kind name
    switch $kind {
        port {
            return [tap_net [tree_net [port_net $name]]]
        }
        out - in {
            lassign [split $name /] base pin
            if {![dict exists $registers $base]} {
                error "eco: no register $base in the layout"
            }
            set net [[[dict get $registers $base] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $base/$pin is not connected"
            }
            if {$kind eq "in"} {
                return [tap_net [tree_net $net]]
            }
            return $net
        }
        net {
            if {[dict exists $::reused $ref]} {
                return [dict get $::reused $ref]
            }
            if {[regexp {^_[0-9]+_$} $name]} {
                return [new_net "${prefix}_net[string trim $name _]"]
            }
            return [new_net $name]
        }
        clock {
            return [[$reference_register findITerm CLK] getNet]
        }
        default {
            error "eco: unknown reference $ref"
        }
    }
}

# A tree net whose driver stands far from the change would carry the long
# wire to the new loads, and slow every other load of that net. The new
# loads get a buffer beside the driver instead.
set taps [dict create]
set tap_places [dict create]

proc tap_net {net} {
    global taps tap_places block prefix reference_register
    if {[dict exists $taps [$net getName]]} {
        return [dict get $taps [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return $net
    }
    lassign [$driver getLocation] x y
    lassign [$reference_register getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= 200 * [$block getDbUnitsPerMicron]} {
        return $net
    }
    set index [dict size $taps]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${prefix}_tap$index"]
    set output [new_net "${prefix}_tap${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend ::changed_nets $net $output
    dict set taps [$net getName] $output
    dict set tap_places $buffer [list $x $y]
    return $output
}

set changed_nets {}

proc connect {inst pin ref} {
    global block prefix changed_nets log
    set iterm [$inst findITerm $pin]
    if {[string match tie:* $ref]} {
        set master [expr {$ref eq "tie:hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set port   [expr {$ref eq "tie:hi" ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_${prefix}_tie"]
        set net [new_net "[$inst getName]_${prefix}_tie_net"]
        [$tie findITerm $port] connect $net
        lappend changed_nets $net
    } else {
        set net [resolve $ref]
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend changed_nets $old
        puts $log "pin reconnected   [$inst getName]/$pin [$old getName] -> [$net getName]"
    }
    $iterm connect $net
    lappend changed_nets $net
}

#------------------------------------------------------------------------------
# Registers and their cones
#------------------------------------------------------------------------------

# The first register that the layout has already gives the clock leaf, scan
# enable and chain place of the new ones.
foreach entry $eco_registers {
    set base [regsub {\$_[A-Z0-9_]+_$} [lindex $entry 0] ""]
    if {[dict exists $registers $base]} {
        set reference_register [dict get $registers $base]
        break
    }
}
if {$reference_register eq ""} {
    error "eco: none of the registers is in the layout"
}

set added_registers {}
foreach entry $eco_registers {
    lassign $entry name master pins
    set base [regsub {\$_[A-Z0-9_]+_$} $name ""]
    if {[dict exists $registers $base]} continue
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters $master]]
    set inst [odb::dbInst_create $block $scan_master $name]
    dict set registers $base $inst
    lappend added_registers $inst
    dict for {pin ref} $pins {
        if {[string match net:* $ref] && $pin eq "Q"} {
            [$inst findITerm Q] connect [resolve $ref]
        }
    }
}

# An inverter of a register output that the layout already has serves in
# place of a new one, which would add a load to a register whose net may
# have no free load left.
set copied_gates {}
foreach entry $eco_gates {
    lassign $entry name master pins
    if {[string match sg13g2_inv_* $master] && [string match out:* [dict get $pins A]]} {
        set found ""
        foreach iterm [[resolve [dict get $pins A]] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
            set output [output_net $inst]
            if {$output ne "NULL" && [input_loads $output] < 8} {
                set found $output
                break
            }
        }
        if {$found ne ""} {
            dict set reused [dict get $pins Y] $found
            puts $log "inverter reused   [$inst getName] for $name, net [$found getName]"
            continue
        }
    }
    lappend copied_gates $entry
}

set added_gates {}
foreach entry $copied_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_gate[string trim $name _]"]
    lappend added_gates $inst
    dict for {pin ref} $pins {
        connect $inst $pin $ref
    }
}

# A register of the layout keeps a pin whose net already belongs to the
# tree that the reference names, such as its reset.
proc same_tree {iterm ref} {
    global registers
    set present [$iterm getNet]
    if {$present eq "NULL"} {
        return 0
    }
    lassign [split $ref :] kind name
    switch $kind {
        port {
            set wanted [port_net $name]
        }
        in {
            lassign [split $name /] base pin
            set wanted [[[dict get $registers $base] findITerm $pin] getNet]
        }
        default {
            return 0
        }
    }
    expr {[tree_root $present] eq [tree_root $wanted]}
}

foreach entry $eco_registers {
    lassign $entry name master pins
    set inst [dict get $registers [regsub {\$_[A-Z0-9_]+_$} $name ""]]
    dict for {pin ref} $pins {
        if {$pin eq "Q"} continue
        if {[lsearch -exact $added_registers $inst] < 0 && [same_tree [$inst findITerm $pin] $ref]} {
            puts $log "pin kept          [$inst getName]/$pin [[[$inst findITerm $pin] getNet] getName]"
            continue
        }
        connect $inst $pin $ref
    }
}

#------------------------------------------------------------------------------
# Scan: new registers join the reference register's chain after it
#------------------------------------------------------------------------------

if {[llength $added_registers]} {
    set scan_enable [[$reference_register findITerm SCE] getNet]
    set chain_net   [[$reference_register findITerm Q] getNet]
    set successors  [lmap iterm [$chain_net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
    }]
    if {[llength $successors] != 1} {
        error "eco: [$reference_register getName] feeds [llength $successors] scan inputs"
    }
    set successor [lindex $successors 0]
    $successor disconnect
    set previous $chain_net
    foreach inst $added_registers {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        lappend changed_nets $scan_enable $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $successor connect $previous
    lappend changed_nets $chain_net $previous
    puts $log "scan chain        [$reference_register getName] -> [join [lmap inst $added_registers { $inst getName }] { -> }] -> [[$successor getInst] getName]"
}

#------------------------------------------------------------------------------
# Gates left without loads
#------------------------------------------------------------------------------

set removed 1
while {$removed} {
    set removed 0
    foreach net [lsort -unique $changed_nets] {
        if {[catch {$net getName}]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            if {[regexp {\$_[A-Z0-9_]+_$} [$inst getName]]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend changed_nets [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
        odb::dbNet_destroy $net
    }
}

#------------------------------------------------------------------------------
# Placement: new cells beside the cells they connect to
#------------------------------------------------------------------------------

# The fill cells give way to the new cells and come back where these do
# not stand, under their own names.
set fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers

# The change is local to the reference register's logic, so every new cell
# but the tap buffers starts at its place and the legalizer spreads them
# beside it.
set new_insts [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}
}]
lassign [$reference_register getLocation] x0 y0
foreach inst $new_insts {
    lassign [list $x0 $y0] x y
    if {[dict exists $tap_places $inst]} {
        lassign [dict get $tap_places $inst] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every other cell is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set taken {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach filler $fillers {
    lassign $filler name master x y orient status
    set master [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x_end > $x0 && $y < $y1 && $y_end > $y0} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

#------------------------------------------------------------------------------
# Changes
#------------------------------------------------------------------------------

set instances_after [dict filter [snapshot_instances] script {name value} {
    expr {![string match "FILLER_*" $name]}
}]
set fillers_after [dict filter [snapshot_instances] script {name value} {
    string match "FILLER_*" $name
}]
set nets_after [snapshot_nets]

set counts [dict create added 0 removed 0 resized 0 moved 0 nets 0 fillers_removed 0 fillers_added 0]
dict for {name after} $instances_after {
    if {![dict exists $instances_before $name]} {
        puts $log "instance added    $name [lindex $after 0] at [lrange $after 1 2]"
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
dict for {name before} $fillers_before {
    if {![dict exists $fillers_after $name] || [dict get $fillers_after $name] ne $before} {
        puts $log "filler removed    $name [lindex $before 0]"
        dict incr counts fillers_removed
    }
}
dict for {name after} $fillers_after {
    if {![dict exists $fillers_before $name] || [dict get $fillers_before $name] ne $after} {
        puts $log "filler added      $name [lindex $after 0]"
        dict incr counts fillers_added
    }
}

set rerouted {}
dict for {name after} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $after} continue
    lappend rerouted $name
}
dict for {name before} $nets_before {
    if {![dict exists $nets_after $name]} {
        puts $log "net removed       $name"
    }
}

#------------------------------------------------------------------------------
# Routes of the changed nets
#------------------------------------------------------------------------------

foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $log "net rerouted      $name"
    dict incr counts nets
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
close $log
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
      [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts nets] nets rerouted,\
      [dict get $counts fillers_removed] fill cells removed and [dict get $counts fillers_added] placed"

set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [regexp -all {violation type} [read [set file [open $drc_report]]]]} {
    close $file
    error "eco: the router left violations, see $drc_report"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

#------------------------------------------------------------------------------
# Result
#------------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
