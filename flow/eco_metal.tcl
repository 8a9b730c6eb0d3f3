#==============================================================================
# eco_metal.tcl  functional change on spare cells, metal only
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(REPORTS_DIR)/eco_changes.txt w]

source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# eco_registers and eco_gates, the cones of the changed registers with every
# gate on a function that the spares have, and eco_spares, the spare that
# takes each new cell
source $::env(ECO_SPARES)

# The kit's fanout limit, and the distance beyond which a spare buffer
# beside a tree net's driver carries the new wire
set max_fanout    8
set tap_distance  [expr {200 * $dbu}]
set spare_pattern spare_*

#------------------------------------------------------------------------------
# Start state
#------------------------------------------------------------------------------

proc snapshot_instances {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

proc snapshot_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $found
}

proc snapshot_wires {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set found [$net getName] none
        } else {
            set box [$wire getBBox]
            dict set found [$net getName] [list [$wire getLength] [$wire length] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

set instances_before [snapshot_instances]
set pins_before      [snapshot_pins]
set wires_before     [snapshot_wires]

# The router follows every edit from here on.
global_route -start_incremental

#------------------------------------------------------------------------------
# Cells and nets of the layout
#------------------------------------------------------------------------------

# Registers by their names without the synthesis suffix, and clock gates,
# whose enable pins can bound a cone as a register's input does
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ ""} $base] $inst
    } elseif {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ ""} [$inst getName]] $inst
    }
}

set used_spares [dict create]
set changed_nets {}
set new_nets [dict create]

proc is_buffer {inst} {
    string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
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

proc distance {inst x0 y0} {
    lassign [$inst getLocation] x y
    expr {abs($x - $x0) + abs($y - $y0)}
}

proc place_of {inst} {
    $inst getLocation
}

# Place of a net's driver, a cell or an input pin of the block
proc source_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [place_of $driver]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    return ""
}

# A port's own net feeds only the buffer at its pin, whose output net carries
# the loads.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        return [output_net [[lindex $iterms 0] getInst]]
    }
    return $net
}

# Net at the root of the buffer tree that a net belongs to
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The net of a buffer tree with a free load that is nearest a place
proc tree_net {net x0 y0} {
    set best ""
    set best_distance 1e18
    set queue [list [tree_root $net]]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend queue [output_net $inst]
            }
        }
        set place [source_place $current]
        if {$place eq "" || [input_loads $current] >= $::max_fanout} continue
        lassign $place x y
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length < $best_distance} {
            set best $current
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "eco: no net of the tree of [$net getName] has a free load"
    }
    return $best
}

# A spare of the given kind that is free, nearest a place
proc free_spare {pattern x0 y0} {
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_pattern [$inst getName]]} continue
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        if {[dict exists $::used_spares [$inst getName]]} continue
        if {[dict exists $::mapped_spares [$inst getName]]} continue
        set length [distance $inst $x0 $y0]
        if {$length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    return $best
}

# A tree net whose driver stands far from the new load would carry the long
# wire, which slows every other load of that net. A free spare buffer beside
# the driver takes the wire instead, where one is near enough.
set taps [dict create]

proc tap_net {net x0 y0} {
    global taps block log
    if {[dict exists $taps [$net getName]]} {
        return [dict get $taps [$net getName]]
    }
    if {$net in [dict values $taps]} {
        return $net
    }
    set driver [driver_of $net]
    if {$driver eq "" || [distance $driver $x0 $y0] <= $::tap_distance} {
        return $net
    }
    lassign [place_of $driver] x y
    set buffer [free_spare sg13g2_buf_* $x $y]
    if {$buffer eq "" || [distance $buffer $x $y] > $::tap_distance} {
        puts $log "no tap           [$net getName] keeps a wire of\
            [format %.0f [expr {[distance $driver $x0 $y0] / double($::dbu)}]] um, no spare buffer near\
            [$driver getName]"
        return $net
    }
    set output [new_net "metal_tap[dict size $taps]"]
    take_spare $buffer "tap of [$net getName]"
    connect $buffer A $net
    connect $buffer X $output
    dict set taps [$net getName] $output
    return $output
}

# The nearest tie cell of a polarity whose net has a free load
proc tie_net {value x0 y0} {
    set master [expr {$value eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [input_loads $net] >= $::max_fanout} continue
        set length [distance $inst $x0 $y0]
        if {$length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "eco: no $master with a free load"
    }
    return $best
}

proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }

        # A net named as a cell is read as that cell's pin in the parasitics.
        if {[$block findInst $name] ne "NULL"} {
            error "eco: net $name would take the name of a cell"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    dict get $new_nets $name
}

# A reference of the cone list, resolved for a pin of a cell at a place
proc resolve {ref x y} {
    global registers reused
    lassign [split $ref :] kind name
    switch $kind {
        port {
            set net [tree_net [port_net $name] $x $y]
            return [tap_net $net $x $y]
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
                return [tap_net [tree_net $net $x $y] $x $y]
            }
            return $net
        }
        net {
            if {[dict exists $reused $ref]} {
                return [dict get $reused $ref]
            }
            return [new_net "metal_net[string trim $name _]"]
        }
        tie {
            return [tie_net $name $x $y]
        }
        default {
            error "eco: unknown reference $ref"
        }
    }
}

proc connect {inst pin net} {
    global changed_nets log
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    # The reset trees' nets are held by dont_touch, which bars any edit. It is
    # lifted for the edit alone.
    set held [lmap candidate [list $old $net] {
        expr {$candidate ne "NULL" && [$candidate isDoNotTouch] ? $candidate : [continue]}
    }]
    foreach candidate $held {
        $candidate setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend changed_nets $old
        puts $log "pin reconnected  [$inst getName]/$pin [$old getName] -> [$net getName]"
    } else {
        puts $log "pin connected    [$inst getName]/$pin [$net getName]"
    }
    $iterm connect $net
    foreach candidate $held {
        $candidate setDoNotTouch 1
    }
    lappend changed_nets $net
}

# Spares are kept from repair by dont_touch, which also bars new wiring. It
# is lifted while the spare is wired and set again afterwards.
proc take_spare {inst purpose} {
    global used_spares log dbu
    dict set used_spares [$inst getName] $purpose
    $inst setDoNotTouch 0
    lassign [place_of $inst] x y
    puts $log [format "spare used       %-28s %-18s for %s at (%.2f, %.2f)" [$inst getName] \
        [[$inst getMaster] getName] $purpose [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

#------------------------------------------------------------------------------
# Spares of the change
#------------------------------------------------------------------------------

set mapped_spares [dict create]
set spare_of      [dict create]
foreach entry $eco_spares {
    lassign $entry name spare master ties
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $spare ($master) is not in the layout"
    }
    dict set mapped_spares $spare $name
    dict set spare_of $name [list $inst $ties]
}

# An inverter of a register output that the layout already has serves in
# place of a spare, where its output has a free load.
set reused [dict create]
set inverters_reused 0
set copied_gates {}
foreach entry $eco_gates {
    lassign $entry name master pins
    set source [expr {[dict exists $pins A] ? [dict get $pins A] : ""}]
    if {[string match sg13g2_inv_* $master] && [regexp {^out:([^/]+)/} $source -> base]
            && [dict exists $registers $base]} {
        set found ""
        foreach iterm [[resolve $source 0 0] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
            if {[string match $spare_pattern [$inst getName]]} continue
            set output [output_net $inst]
            if {$output ne "NULL" && [input_loads $output] < $max_fanout} {
                set found $output
                break
            }
        }
        if {$found ne ""} {
            dict set reused [dict get $pins Y] $found
            incr inverters_reused
            puts $log "inverter reused  [$inst getName] for $name, net [$found getName]"
            continue
        }
    }
    lappend copied_gates $entry
}

#------------------------------------------------------------------------------
# New registers and gates on their spares
#------------------------------------------------------------------------------

set added_registers {}
foreach entry $eco_registers {
    lassign $entry name master pins
    set base [regsub {\$_[A-Z0-9_]+_$} $name ""]
    if {[dict exists $registers $base]} continue
    if {![dict exists $spare_of $name]} {
        error "eco: no spare for the register $name"
    }
    set inst [lindex [dict get $spare_of $name] 0]
    take_spare $inst $name
    dict set registers $base $inst
    lappend added_registers $inst
}

foreach entry $copied_gates {
    lassign $entry name master pins
    if {![dict exists $spare_of $name]} {
        error "eco: no spare for the gate $name ($master)"
    }
    take_spare [lindex [dict get $spare_of $name] 0] "$name ($master)"
}

# Outputs first, so that every new net exists before its loads are wired. A
# spare whose output has a net already, such as a flop on a scan chain,
# keeps it, and the new loads join that net.
foreach entry [concat $eco_registers $copied_gates] {
    lassign $entry name master pins
    if {![dict exists $spare_of $name]} continue
    set inst [lindex [dict get $spare_of $name] 0]
    dict for {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} {
            connect $inst $pin [resolve $ref 0 0]
        } else {
            dict set reused $ref [$iterm getNet]
            puts $log "output kept      [$inst getName]/$pin [[$iterm getNet] getName] for $ref"
        }
    }
}

# A register keeps a pin whose net already belongs to the tree that the
# reference names, such as its reset.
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

# Registers of the layout whose inputs change go first, so that the loads
# that they leave on a tree net are free for the new cells.
foreach entry $eco_registers {
    lassign $entry name master pins
    set inst [dict get $registers [regsub {\$_[A-Z0-9_]+_$} $name ""]]
    if {$inst in $added_registers} continue
    lassign [place_of $inst] x y
    dict for {pin ref} $pins {
        if {$pin eq "Q" || [string match clock:* $ref]} continue
        if {[same_tree [$inst findITerm $pin] $ref]} {
            puts $log "pin kept         [$inst getName]/$pin [[[$inst findITerm $pin] getNet] getName]"
            continue
        }
        connect $inst $pin [resolve $ref $x $y]
    }
}

# The spare flop sits on its clock's tree already, and its clock pin stays
# as it is.
foreach inst $added_registers {
    foreach entry $eco_registers {
        lassign $entry name master pins
        if {![dict exists $spare_of $name] || [lindex [dict get $spare_of $name] 0] ne $inst} continue
        lassign [place_of $inst] x y
        dict for {pin ref} $pins {
            if {[string match clock:* $ref]} continue
            connect $inst $pin [resolve $ref $x $y]
        }
    }
}

foreach entry $copied_gates {
    lassign $entry name master pins
    lassign [dict get $spare_of $name] inst ties
    lassign [place_of $inst] x y
    dict for {pin ref} [dict merge $pins $ties] {
        connect $inst $pin [resolve $ref $x $y]
    }
}

#------------------------------------------------------------------------------
# Checks of the change
#------------------------------------------------------------------------------

# Gates that the change leaves without loads stay placed, with their inputs
# moved to tie nets, so that the nets they read get their loads back. The
# sweep goes on through the gates that fed only them.
set swept 1
while {$swept} {
    set swept 0
    foreach net [lsort -unique $changed_nets] {
        set driver [driver_of $net]
        if {$driver eq "" || [input_loads $net] > 0 || [llength [$net getBTerms]]} continue
        if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
        if {[regexp {\$_[A-Z0-9_]+_$} [$driver getName]] || [string match $spare_pattern [$driver getName]]} continue
        set tied 0
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [driver_of [$iterm getNet]]
            if {$source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]]} continue
            lassign [place_of $driver] x y
            connect $driver [[$iterm getMTerm] getName] [tie_net lo $x $y]
            set tied 1
        }
        if {$tied} {
            puts $log "gate unloaded    [$driver getName] [[$driver getMaster] getName], inputs tied low"
            set swept 1
        }
    }
}

# A net that the change takes over the fanout limit is split by a spare
# buffer beside the new loads. The buffer takes the new loads and as many
# of the old ones, nearest it first, as the limit needs.
set splits 0
foreach net [lsort -unique $changed_nets] {
    set count [input_loads $net]
    if {$count <= $max_fanout} continue
    set new_loads {}
    set old_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {[dict exists $pins_before [$net getName]] && $key in [dict get $pins_before [$net getName]]} {
            lappend old_loads $iterm
        } else {
            lappend new_loads $iterm
        }
    }
    # A net that had as many loads before the change is left as it was.
    if {![llength $new_loads]} continue
    set points [lmap iterm $new_loads { place_of [$iterm getInst] }]
    set x0 [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y0 [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set buffer [free_spare sg13g2_buf_* $x0 $y0]
    if {$buffer eq ""} {
        error "eco: no free spare buffer to split [$net getName]"
    }
    lassign [place_of $buffer] bx by
    set old_loads [lsort -command [list apply {{bx by a b} {
        expr {[distance [$a getInst] $bx $by] - [distance [$b getInst] $bx $by]}
    }} $bx $by] $old_loads]
    set moved [expr {$count - $max_fanout + 1}]
    set moving [concat $new_loads [lrange $old_loads 0 [expr {$moved - [llength $new_loads] - 1}]]]
    set output [new_net "metal_split$splits"]
    incr splits
    take_spare $buffer "split of [$net getName]"
    connect $buffer A $net
    connect $buffer X $output
    foreach iterm $moving {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
}

dict for {name purpose} $used_spares {
    [$block findInst $name] setDoNotTouch 1
}

set failures {}
foreach net [lsort -unique $changed_nets] {
    set before [expr {[dict exists $pins_before [$net getName]] ? [dict get $pins_before [$net getName]] : {}}]
    set gained 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $before} {
            set gained 1
        }
    }
    if {[input_loads $net] > $max_fanout && $gained} {
        lappend failures "net [$net getName] has [input_loads $net] loads, over the limit of $max_fanout"
    }
}
dict for {name after} [snapshot_instances] {
    if {![dict exists $instances_before $name]} {
        lappend failures "instance $name added"
    } elseif {[dict get $instances_before $name] ne $after} {
        lappend failures "instance $name changed from [dict get $instances_before $name] to $after"
    }
}
if {[dict size [snapshot_instances]] != [dict size $instances_before]} {
    lappend failures "instances removed"
}
if {[llength $failures]} {
    close $log
    error "eco: [join $failures {; }]"
}

#------------------------------------------------------------------------------
# Routes of the changed nets
#------------------------------------------------------------------------------

set pins_after [snapshot_pins]
set changed {}
dict for {name after} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $after} {
        lappend changed $name
    }
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [regexp -all {violation type} [read [set file [open $drc_report]]]]} {
    close $file
    close $log
    error "eco: the router left violations, see $drc_report"
}
if {![design_is_routed]} {
    close $log
    error "eco: nets are left unrouted"
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {![string is integer -strict $antenna_violations] || $antenna_violations > 0} {
    close $log
    error "eco: $antenna_violations antenna violations, see $::env(REPORTS_DIR)/eco_antennas.log"
}

#------------------------------------------------------------------------------
# Change log
#------------------------------------------------------------------------------

# Wire length of a net by layer, in um, and its vias by kind
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            dict incr lengths $name
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
    }
    dict map {key value} $lengths {
        expr {[string is integer $value] ? $value : [format %.1f $value]}
    }
}

set wires_after [snapshot_wires]
set rerouted 0
set moved 0
dict for {name after} $wires_after {
    set pins_changed [expr {$name in $changed}]
    if {!$pins_changed && [dict exists $wires_before $name] && [dict get $wires_before $name] eq $after} continue
    set kind [expr {$pins_changed ? "net rerouted    " : "net moved       "}]
    puts $log "$kind $name [wire_lengths [$block findNet $name]]"
    incr [expr {$pins_changed ? "rerouted" : "moved"}]
}
dict for {name after} [snapshot_instances] {
    if {[dict get $instances_before $name] ne $after} {
        close $log
        error "eco: the router changed the instance $name"
    }
}
close $log

puts "eco: [dict size $used_spares] spares used, $inverters_reused inverters reused,\
      $rerouted nets with changed pins rerouted, $moved other nets moved by the router"

#------------------------------------------------------------------------------
# Result
#------------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_final.sdc
