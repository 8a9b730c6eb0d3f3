#==============================================================================
# cts_trunk.tcl  core_clk trunk from the pin to channel A
#==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

#------------------------------------------------------------------------------
# Trunk cell and spacing in um
#------------------------------------------------------------------------------

set trunk_cell  sg13g2_buf_16
set trunk_step  1000.0
set band_margin 10.0
set pin_margin  5.0

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

#------------------------------------------------------------------------------
# SRAM rows, channel A and the corridor
#------------------------------------------------------------------------------

# SRAMs whose heights overlap form a row; rows are listed from south to north.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] \
                         [microns [$box xMax]] [microns [$box yMax]]]
}
set rows {}
foreach box [lsort -real -index 1 $macros] {
    lassign $box x0 y0 x1 y1
    set last [lindex $rows end]
    if {[llength $last] && $y0 < [lindex $last 0 3]} {
        lset rows end [list {*}$last $box]
    } else {
        lappend rows [list $box]
    }
}
if {[llength $rows] != 3} {
    error "cts_trunk: [llength $rows] SRAM rows found, 3 expected"
}
lassign $rows south_row row_2 north_row

proc row_edge {row index compare} {
    set edges [lmap box $row { lindex $box $index }]
    tcl::mathfunc::$compare {*}$edges
}

# Keep-out around the SRAMs, as the floorplan stored it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
set halo [microns [[$inst getHalo] xMin]]

set south_top     [row_edge $south_row 3 max]
set row_2_bottom  [row_edge $row_2 1 min]
set channel_lower [row_edge $row_2 3 max]
set channel_upper [row_edge $north_row 1 min]

# The corridor is the widest gap between neighbours in row 2.
set corridor {}
set row_2 [lsort -real -index 0 $row_2]
for {set i 1} {$i < [llength $row_2]} {incr i} {
    set gap_x0 [lindex $row_2 [expr {$i - 1}] 2]
    set gap_x1 [lindex $row_2 $i 0]
    if {![llength $corridor] || $gap_x1 - $gap_x0 > [lindex $corridor 1] - [lindex $corridor 0]} {
        set corridor [list $gap_x0 $gap_x1]
    }
}
set corridor_x [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2.0}]

#------------------------------------------------------------------------------
# Trunk path
#------------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {max([microns [$pin_box xMax]], [microns [$core xMin]]) + $pin_margin}]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# From the pin north past the south row's keep-out, east along the south
# band to the corridor, and north through it to the middle of channel A.
set band_y [expr {$south_top + $halo + $band_margin}]
set root_y [expr {($channel_lower + $channel_upper) / 2.0}]
set path [list [list $pin_x $pin_y] [list $pin_x $band_y] \
               [list $corridor_x $band_y] [list $corridor_x $root_y]]

# A buffer at each bend, and at most one step apart from the pin on
set points {}
for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set parts  [expr {int(ceil($length / $trunk_step))}]
    for {set part 1} {$part <= $parts} {incr part} {
        set share [expr {double($part) / $parts}]
        lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
}

#------------------------------------------------------------------------------
# Trunk buffers
#------------------------------------------------------------------------------

# New buffers get numbered names, so each is renamed after its place in the
# trunk, where the later steps look for it.
proc rename_buffer {buffer name} {
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    $buffer rename $name
    return $buffer
}

# Each buffer goes in after the last, so the newest drives every sink and
# the last is the root.
set net_name [[$clock_port getNet] getName]
set trunk {}
foreach point $points {
    set name   core_clk_trunk_[llength $trunk]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net_name -location $point \
                    -buffer_name $name -net_name $name]
    set buffer [rename_buffer $buffer $name]
    lappend trunk $buffer
    set net_name [[[$buffer findITerm X] getNet] getName]
}
set root     [rename_buffer [lindex $trunk end] core_clk_root]
set root_net [[$root findITerm X] getNet]

#------------------------------------------------------------------------------
# South band tap
#------------------------------------------------------------------------------

# Sinks below row 2, and their mean height
set south_pins {}
set sum_y 0.0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[microns $y] >= $row_2_bottom} continue
    lappend south_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set sum_y [expr {$sum_y + [microns $y]}]
}
if {![llength $south_pins]} {
    error "cts_trunk: no clock sinks below row 2"
}

# The tap stands on the corridor run at the sinks' mean height and hangs from
# the trunk net that passes there.
set tap_x $corridor_x
set tap_y [expr {min(max($sum_y / [llength $south_pins], $band_y), $row_2_bottom - $halo)}]
set feed [lindex $trunk 0]
foreach buffer [lrange $trunk 1 end] {
    lassign [$buffer getLocation] x y
    if {abs([microns $x] - $corridor_x) < 1.0 && [microns $y] > $tap_y} break
    set feed $buffer
}
set tap [insert_buffer -buffer_cell $trunk_cell -load_pins $south_pins -location [list $tap_x $tap_y] \
             -buffer_name core_clk_tap -net_name core_clk_tap]
set tap     [rename_buffer $tap core_clk_tap]
set tap_net [[$tap findITerm X] getNet]
[$tap findITerm A] disconnect
[$tap findITerm A] connect [[$feed findITerm X] getNet]

# Each net takes the name of its driver with _out, since a net and a cell of
# one name clash in the netlist.
foreach buffer [concat $trunk [list $tap]] {
    [[$buffer findITerm X] getNet] rename [$buffer getName]_out
}

puts [format "cts_trunk: %d buffers from the pin to the root at (%.0f, %.0f) um, tap at (%.0f, %.0f) um for %d sinks below row 2" \
          [llength $trunk] $corridor_x $root_y $tap_x $tap_y [llength $south_pins]]

#------------------------------------------------------------------------------
# Routing rule and layers
#------------------------------------------------------------------------------

# Double width and spacing on Metal4 and Metal5 for the trunk now, and for
# the first branches below the root and the tap once the tree stands
# (cts_post.tcl). Clock nets above the leaves keep to those two layers.
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2}
set_routing_layers -clock Metal4-Metal5

foreach buffer [lrange $trunk 0 end-1] {
    assign_ndr -ndr clock_trunk -net [[[$buffer findITerm X] getNet] getName]
}
set_dont_touch [lmap buffer $trunk { $buffer getName }]

#------------------------------------------------------------------------------
# Nets for the tree builder
#------------------------------------------------------------------------------

# Trees are built below the root and the tap alone, so the trunk stays as it
# is. Nets behind a clock gate get a tree only if they are listed too.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            set next [$output getNet]
            if {![$output isOutputSignal] || $next eq "NULL"} continue
            foreach load [$next getITerms] {
                if {[$load isClocked]} {
                    lappend found $next {*}[gated_nets $next]
                    break
                }
            }
        }
    }
    return $found
}

set gated [concat [gated_nets $root_net] [gated_nets $tap_net]]

# Trees behind the clock gates are built here first, so that the flow's own
# call, which builds the trees below the root and the tap, sees the delay
# behind each gate and balances it.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lmap net $gated { $net getName }]

set clock_nets [list $root_net $tap_net [[$block findBTerm ring_clk] getNet]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $clock_nets { $net getName }]]]
puts "cts_trunk: [llength $gated] gated trees built, trees below the root, the tap and ring_clk next"
