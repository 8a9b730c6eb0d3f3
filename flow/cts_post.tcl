#==============================================================================
# cts_post.tcl  SRAM clocks, tree checks and timing repair
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
source $::env(PSYNC_FLOW_SDC)
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Clock network walks
#------------------------------------------------------------------------------

proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Nets of a tree below a port, each with the driving instance
proc tree_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] $inst]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Late arrival at the slow corner, taken back to the midpoint of the early
# and late derates (1.05 and 0.95), as the clock's mean arrival is counted
proc mid_arrival {pin} {
    expr {[get_property [get_pins $pin] arrival_max_rise] / 1.05}
}

proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

#------------------------------------------------------------------------------
# Trees of every clock
#------------------------------------------------------------------------------

# The builder may leave a small clock without a tree, which sign-off fails.
foreach port {core_clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] {
        if {[is_tree_cell [$iterm getInst]]} continue
        set iterm
    }]
    if {![llength $sinks]} continue
    if {[llength $sinks] > 8} {
        error "cts_post: $port drives [llength $sinks] sinks without a tree"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name ${port}_root -net_name ${port}_root
    puts "cts_post: $port had no tree, one buffer added"
}

#------------------------------------------------------------------------------
# South band tap padded to the root
#------------------------------------------------------------------------------

# Registers below a net, through tree cells and clock gates
proc tree_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] || [string match *lgcp* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [mid_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# The tap leaves the trunk ahead of the root, so pads go in front of it until
# the registers below both arrive together. Arrivals are taken from global
# routes, because placement estimates price the trunk's Metal5 runs like
# lower metal and would pad too much. A pad that would bring the tap in
# later than the root is taken out again, since the tap's registers would
# then set the insertion delay.
set root [$block findInst core_clk_root]
set tap  [$block findInst core_clk_tap]
lassign [$tap getLocation] tap_x tap_y
set tap_location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
set root_registers [tree_registers [[$root findITerm X] getNet]]
set tap_registers  [tree_registers [[$tap findITerm X] getNet]]

proc tap_gap {root_registers tap_registers} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    expr {[mean_arrival $root_registers] - [mean_arrival $tap_registers]}
}

set pads      {}
set gap       [tap_gap $root_registers $tap_registers]
set first_gap $gap
while {$gap > 0.0} {
    if {[llength $pads] == 8} {
        error "cts_post: the tap is still [format %.3f $gap] ns ahead of the root after 8 pads"
    }
    set tap_input [$tap findITerm A]
    set feed_net  [$tap_input getNet]
    set name core_clk_pad_[llength $pads]
    set pad  [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$tap getName]/A] \
                  -location $tap_location -buffer_name $name -net_name $name]
    set pad  [$block findInst [get_full_name $pad]]
    $pad rename $name
    set next [tap_gap $root_registers $tap_registers]
    if {$next < 0.0} {
        set pad_net [[$pad findITerm X] getNet]
        $tap_input disconnect
        $tap_input connect $feed_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        break
    }
    lappend pads $pad
    set gap $next
}
foreach pad $pads {
    set net [[$pad findITerm X] getNet]
    $net rename [$pad getName]_out
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "cts_post: south band tap %.3f ns ahead of the root, %.3f ns after %d pads, on global routes" \
          $first_gap $gap [llength $pads]]

set_dont_touch [lmap buffer [concat $pads [list $tap]] { $buffer getName }]

# First branches below the root and the tap get the trunk's rule.
foreach buffer [list $root $tap] {
    assign_ndr -ndr clock_trunk -net [[[$buffer findITerm X] getNet] getName]
}
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Root load
#------------------------------------------------------------------------------

# The root drives the first level of the tree across the die on the trunk's
# rule. Sign-off's extraction read that net 18 to 31% above this estimate on
# three layouts, so a root net estimated above 0.225 pF can pass the 0.3 pF
# limit once routed. Its loads east of the root then move to a second buffer
# of the root's cell beside it, fed from the same trunk net, so that they keep
# their depth.
set root_limit 0.225
set root_net   [[$root findITerm X] getNet]
set root_load  [get_property [get_nets [$root_net getName]] capacitance]
if {$root_load > $root_limit} {
    lassign [$root getLocation] root_x root_y
    set east {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$x > $root_x} {
            lappend east [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set location [list [expr {$root_x / double($dbu) + 10.0}] [expr {$root_y / double($dbu)}]]
    set twin [insert_buffer -buffer_cell [[$root getMaster] getName] -load_pins $east \
                  -location $location -buffer_name core_clk_root_east -net_name core_clk_root_east_out]
    set twin [$block findInst [get_full_name $twin]]
    $twin rename core_clk_root_east
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect [[$root findITerm A] getNet]
    [[$twin findITerm X] getNet] rename core_clk_root_east_out
    assign_ndr -ndr clock_trunk -net core_clk_root_east_out
    set_dont_touch core_clk_root_east
    estimate_parasitics -placement
    puts [format "cts_post: root net %.3f pF, %d loads east of the root moved to core_clk_root_east,\
                  %.3f and %.3f pF" $root_load [llength $east] \
              [get_property [get_nets [$root_net getName]] capacitance] \
              [get_property [get_nets core_clk_root_east_out] capacitance]]
} else {
    puts [format "cts_post: root net %.3f pF, within %.3f pF" $root_load $root_limit]
}

#------------------------------------------------------------------------------
# SRAM clock pins on the register tree
#------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# net whose arrival sets the pin about 0.2 ns ahead of the latest register
# that takes its read data. That is within the 0.4 ns allowed, with room for
# the routed wires, which on the trunk's Metal4 and Metal5 branches come out
# faster than estimated here. The lead eases the SRAM's hold checks and
# lengthens its read path. Nets are tried nearest first until the pin lands
# in time. A net whose registers the new load would spread by more than the
# builder's bound is passed over: a weak padding buffer of the free branch
# took one on the metal rehearsal's base and its registers came 0.27 ns late.
set lead_target  0.20
set lead_max     0.30
set lead_min     0.10
set buffer_delay 0.25
set skew_bound   0.30

proc register_spread {} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
        lappend arrivals [mid_arrival [get_full_name $pin]]
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

set tree {}
foreach entry [tree_nets core_clk] {
    lassign $entry net driver
    if {[net_loads $net] >= 8 || [$driver isDoNotTouch]} continue
    set output [lindex [lmap iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    lassign [$driver getLocation] x y
    lappend tree [list $net $x $y [mid_arrival "[$driver getName]/[[$output getMTerm] getName]"]]
}

# Register clock pins that take an SRAM's read data, through buffers
proc reader_clock_pins {sram} {
    set found {}
    set queue [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
    while {[llength $queue]} {
        set net   [get_nets -quiet -of_objects [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq ""} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} [get_property $cell ref_name]]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend found {*}[lmap pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                    get_full_name $pin
                }]
            }
        }
    }
    return $found
}

proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { mid_arrival $pin }]
}

foreach entry $::psync_sram_clock_pins {
    lassign $entry name pin_name
    set sram    [$block findInst $name]
    set iterm   [$sram findITerm $pin_name]
    set readers [reader_clock_pins $name]
    if {![llength $readers]} {
        error "cts_post: no register takes the read data of $name"
    }
    set reference [latest_arrival $readers]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$sram getBBox]

    # Beside the pin edge, past the keep-out
    set step [expr {round(25.0 * $dbu)}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set buffer_y [expr {[$box yMin] - $step}]
    } else {
        set buffer_y [expr {[$box yMax] + $step}]
    }
    set location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]

    set ranked {}
    foreach candidate $tree {
        lassign $candidate net x y arrival
        if {abs($reference - $lead_target - $buffer_delay - $arrival) > 0.15} continue
        lappend ranked [list [expr {hypot($x - $pin_x, $y - $buffer_y)}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]

    set spread_before [register_spread]
    set spread_limit  [expr {max($skew_bound, $spread_before + 0.010)}]
    set placed 0
    set fallback {}
    foreach item $ranked {
        set net [lindex $item 1]
        if {[net_loads $net] >= 8} continue
        $iterm connect $net
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name/$pin_name] \
                        -location $location -buffer_name ${name}_clock -net_name ${name}_clock]
        set buffer [$block findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        set lead   [expr {[latest_arrival $readers] - [mid_arrival $name/$pin_name]}]
        set spread [register_spread]
        if {$lead >= $lead_min && $lead <= $lead_max && $spread <= $spread_limit} {
            puts [format "cts_post: %s/%s on %s, %.3f ns ahead of %d readers" \
                      $name $pin_name [$net getName] $lead [llength $readers]]
            set placed 1
            break
        }
        if {$lead >= 0.0 && $lead < $lead_min && $spread <= $spread_limit
            && ($fallback eq "" || $lead > [lindex $fallback 1])} {
            set fallback [list $net $lead]
        }

        # Too early, too late or spreading the registers: take the buffer out
        # and try the next net
        set buffer_net [[$buffer findITerm X] getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
    }

    # Where every net misses, the pin takes the net that leaves it latest
    # ahead of its readers without spreading them. The pin then has less
    # hold margin than aimed at, and the timing repair below buffers the
    # SRAM's inputs where it falls short.
    if {!$placed && $fallback ne ""} {
        lassign $fallback net lead
        $iterm connect $net
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name/$pin_name] \
            -location $location -buffer_name ${name}_clock -net_name ${name}_clock
        estimate_parasitics -placement
        set lead [expr {[latest_arrival $readers] - [mid_arrival $name/$pin_name]}]
        puts [format "cts_post: %s/%s on %s, %.3f ns ahead of %d readers, short of the %.2f ns aimed at" \
                  $name $pin_name [$net getName] $lead [llength $readers] $lead_min]
        set placed 1
    }
    if {!$placed} {
        error "cts_post: no tree net puts $name/$pin_name ahead of its readers without spreading\
               the registers"
    }
}

#------------------------------------------------------------------------------
# Insertion delay and skew at the registers
#------------------------------------------------------------------------------

foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3
}

# The same at the slow corner over the registers alone, midway between the
# derates; the SRAMs' lead above is on purpose.
foreach clock {core_clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
        lappend arrivals [list [mid_arrival [get_full_name $pin]] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    puts [format "cts_post: %s registers %d, insertion %.3f (%s) to %.3f ns (%s), skew %.3f ns at the slow corner" \
              $clock [llength $arrivals] $first $first_pin $last $last_pin [expr {$last - $first}]]
}

#------------------------------------------------------------------------------
# Timing repair and legalization
#------------------------------------------------------------------------------

# Setup is repaired up to the routed layout's functional margin, not to zero,
# because SRAM read paths cross the stage's own margin by a few tens of ps
# from one placement to the next and gain too little on the way to routing.
set ::env(SETUP_SLACK_MARGIN) 1.0
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_tns         -max -digits 3
report_worst_slack -min -digits 3
report_tns         -min -digits 3
