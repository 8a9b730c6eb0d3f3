#==============================================================================
# reset_tree.tcl  core and ring reset trees built to plan
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [file normalize [info script]]] reset_plan.tcl]

#------------------------------------------------------------------------------
# Netlist walks
#------------------------------------------------------------------------------

proc reset_is_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Loads below a net, past buffers, and the buffers passed
proc reset_loads {net} {
    set loads   {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
                error "reset_tree: inverter [$inst getName] on the reset net [$net getName]"
            }
            if {[reset_is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    list $loads $buffers
}

# Buffers come out and every load goes back on the net itself.
proc reset_strip {net} {
    lassign [reset_loads $net] loads buffers
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && $output ne $net} {
            odb::dbNet_destroy $output
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $loads
}

#------------------------------------------------------------------------------
# Places
#------------------------------------------------------------------------------

# Macro outlines with their keep-out and the hard placement blockages, in
# which no buffer may stand. A buffer left in one would be moved far by the
# legalizer, away from its loads.
set ::reset_keepouts {}
set ::reset_macros   {}
set halo [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::reset_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::reset_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set margin [expr {round(5.0 * $dbu)}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::reset_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set core_box [$block getCoreArea]
set ::reset_core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

proc reset_is_free {x y} {
    foreach box $::reset_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# A point inside a keep-out goes to the nearest free point on the lines
# through the keep-outs' edges, since keep-outs may touch one another.
proc reset_free_point {x y} {
    lassign $::reset_core x0 y0 x1 y1
    set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
    if {[reset_is_free $x $y]} {
        return [list $x $y]
    }
    set xs [list $x]
    set ys [list $y]
    foreach box $::reset_keepouts {
        lassign $box bx0 by0 bx1 by1
        lappend xs $bx0 $bx1
        lappend ys $by0 $by1
    }
    set best ""
    foreach cx $xs {
        if {$cx < $x0 + $margin || $cx > $x1 - $margin} continue
        foreach cy $ys {
            if {$cy < $y0 + $margin || $cy > $y1 - $margin} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {[reset_is_free $cx $cy]} {
                set best [list $distance $cx $cy]
            }
        }
    }
    if {$best eq ""} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        error "reset_tree: no free point near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    }
    lrange $best 1 2
}

proc reset_pin_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

proc reset_centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc reset_place {inst point} {
    lassign [reset_free_point {*}$point] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Wire from one point to another, the long way round an SRAM that stands
# across the straight run, since the SRAMs close the lower metal layers
proc reset_wire {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set low_x  [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y  [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $::reset_macros {
        lassign $box bx0 by0 bx1 by1
        if {$low_y < $by0 && $high_y > $by1 && $low_x > $bx0 && $high_x < $bx1} {
            incr length [expr {2 * min($low_x - $bx0, $bx1 - $high_x)}]
        }
        if {$low_x < $bx0 && $high_x > $bx1 && $low_y > $by0 && $high_y < $by1} {
            incr length [expr {2 * min($low_y - $by0, $by1 - $high_y)}]
        }
    }
    return $length
}

# Where a buffer stands: the point of its loads' bounding box nearest its
# driver, which keeps its own net as short as anywhere in the box, unless a
# point on the line of a keep-out's edge saves more wire to the driver and
# the loads, counted round the SRAMs.
proc reset_point {driver loads} {
    lassign $driver x y
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set near_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set near_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set lines_x [list $near_x]
    set lines_y [list $near_y]
    foreach box $::reset_keepouts {
        lassign $box bx0 by0 bx1 by1
        lappend lines_x $bx0 $bx1
        lappend lines_y $by0 $by1
    }
    set best ""
    foreach candidate [concat [lmap cx $lines_x { list $cx $near_y }] [lmap cy $lines_y { list $near_x $cy }]] {
        set point [reset_free_point {*}$candidate]
        set cost  [reset_wire $driver $point]
        foreach load $loads {
            incr cost [reset_wire $point $load]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $point]
        }
    }
    lindex $best 1
}

#------------------------------------------------------------------------------
# Tree construction
#------------------------------------------------------------------------------

# The widest gap between neighbours along one axis, with the cut index
# nearest the middle among equal gaps
proc reset_widest_gap {items axis low high cut} {
    set widest -1
    set best   $cut
    for {set index $low} {$index <= $high} {incr index} {
        set gap [expr {[lindex $items $index $axis] - [lindex $items [expr {$index - 1}] $axis]}]
        if {$gap > $widest || ($gap == $widest && abs($index - $cut) < abs($best - $cut))} {
            set widest $gap
            set best   $index
        }
    }
    list $widest $best
}

# Groups by recursive bisection. The cut may move up to half a group from
# the middle, to the widest gap in that window, so that a group does not
# span two separate clusters of flops. It runs across the axis with the wider
# gap where that gap separates clusters, and across the longer side
# otherwise. Each part must still fit its share of groups of at most size
# items.
proc reset_split {items count size} {
    if {$count == 1} {
        return [list $items]
    }
    set total  [llength $items]
    set first  [expr {$count / 2}]
    set cut    [expr {round($total * double($first) / $count)}]
    set window [expr {$total / (2 * $count)}]
    set low    [expr {max(1, $cut - $window, $total - ($count - $first) * $size)}]
    set high   [expr {min($total - 1, $cut + $window, $first * $size)}]

    set cluster_gap [expr {round([dict get $::reset_plan cluster_gap] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set choice ""
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $items]
        set span   [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
        lassign [reset_widest_gap $sorted $axis $low $high $cut] gap index
        set rank [expr {$gap >= $cluster_gap ? $gap : -1}]
        if {$choice eq "" || $rank > [lindex $choice 0] ||
            ($rank == [lindex $choice 0] && $rank < 0 && $span > [lindex $choice 1])} {
            set choice [list $rank $span $index $sorted]
        }
    }
    lassign $choice - - cut items
    concat [reset_split [lrange $items 0 [expr {$cut - 1}]] $first $size] \
           [reset_split [lrange $items $cut end] [expr {$count - $first}] $size]
}

# A net never takes its buffer's name. A parasitics reader takes a node such
# as core_reset_0:X for an inner node of a net of that name, which leaves the
# pin without its wire.
proc reset_buffer {name cell point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net  [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $net
    reset_place $inst $point
    return $inst
}

# Builds the levels below one group of loads and returns the group's buffer,
# whose input is left open. Items are {iterm x y}.
proc reset_build {tree items level path} {
    set fanouts [dict get $::reset_plan $tree fanouts]
    set cells   [dict get $::reset_plan $tree cells]
    set below   1
    foreach fanout [lrange $fanouts [expr {$level + 1}] end] {
        set below [expr {$below * $fanout}]
    }
    set count [expr {int(ceil([llength $items] / double($below)))}]
    if {$level < [llength $fanouts] - 1} {
        # Two branches at least, so that no buffer drives a single buffer
        set count [expr {max($count, min(2, [lindex $fanouts $level], [llength $items]))}]
    }
    if {$count > [lindex $fanouts $level]} {
        error "reset_tree: $tree level [expr {$level + 1}] needs $count branches, the plan allows [lindex $fanouts $level]"
    }

    if {$level == [llength $fanouts] - 1} {
        set loads $items
    } else {
        set loads {}
        set index 0
        foreach group [reset_split $items $count $below] {
            set child [reset_build $tree $group [expr {$level + 1}] ${path}_$index]
            lassign [$child getLocation] x y
            lappend loads [list [$child findITerm A] $x $y]
            incr index
        }
    }

    set point  [reset_centroid [lmap item $loads { lrange $item 1 2 }]]
    set buffer [reset_buffer ${tree}_reset$path [lindex $cells $level] $point]
    set net    [[$buffer findITerm X] getNet]
    foreach item $loads {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::reset_built $buffer
    dict set ::reset_tree_buffers $buffer 1
    return $buffer
}

# From the root down, each buffer moves toward its driver, which shortens
# the wires between separate clusters of flops.
proc reset_settle {buffer driver_point} {
    set net      [[$buffer findITerm X] getNet]
    set children {}
    set points   {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend points [$inst getLocation]
        if {[dict exists $::reset_tree_buffers $inst]} {
            lappend children $inst
        }
    }
    reset_place $buffer [reset_point $driver_point $points]
    set point [$buffer getLocation]
    foreach child $children {
        reset_settle $child $point
    }
}

# Repeaters from a port's input buffer to the centroid of its loads, along
# the west edge north and then east, at most the plan's spacing apart
proc reset_trunk {port} {
    set block   [ord::get_db_block]
    set bterm   [$block findBTerm $port]
    set input   [lindex [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }] 0]
    if {[llength [[$bterm getNet] getITerms]] != 1 || ![reset_is_buffer $input]} {
        error "reset_tree: $port drives more than its input buffer"
    }
    set net     [[$input findITerm X] getNet]
    lappend ::reset_held $net
    set loads   [reset_strip $net]
    set spacing [expr {round([dict get $::reset_plan trunk spacing] * [$block getDbUnitsPerMicron])}]

    lassign [$input getLocation] x0 y0
    lassign [reset_centroid [lmap iterm $loads { reset_pin_point $iterm }]] x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count  [expr {max(1, int(ceil($length / double($spacing))))}]
    set step   [expr {$length / double($count)}]

    set driver $net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$index * $step}]
        if {$along <= abs($y1 - $y0)} {
            set point [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $along)}]]
        } else {
            set point [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0)))}] $y1]
        }
        set repeater [reset_buffer ${port}_trunk$index [dict get $::reset_plan trunk cell] $point]
        [$repeater findITerm A] connect $driver
        set driver [[$repeater findITerm X] getNet]
        lappend ::reset_built $repeater
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver
    }
    puts [format "reset_tree: %s trunk of %d repeaters over %.0f um to %d loads" \
              $port $count [expr {$length / double([$block getDbUnitsPerMicron])}] [llength $loads]]
}

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------

set ::reset_built        {}
set ::reset_held         {}
set ::reset_tree_buffers [dict create]

foreach tree [dict get $::reset_plan trees] {
    set synchronizer [dict get $::reset_plan $tree synchronizer]
    set stage1 [$block findInst "$synchronizer.stage1_q\$_DFF_PN0_"]
    set stage2 [$block findInst "$synchronizer.stage2_q\$_DFF_PN0_"]
    if {$stage1 eq "NULL" || $stage2 eq "NULL"} {
        error "reset_tree: no synchronizer flops $synchronizer.stage1_q and stage2_q"
    }

    # The bypass takes the synchronizer's output and the port under scan_mode.
    set bypass ""
    foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set select [$inst findITerm S]
        if {$select ne "NULL" && [$select getNet] eq [[$block findBTerm scan_mode] getNet]} {
            set bypass $inst
        }
    }
    if {$bypass eq ""} {
        error "reset_tree: no scan_mode bypass behind $synchronizer"
    }
    set root_net [[$bypass findITerm X] getNet]

    set loads [reset_strip $root_net]
    set items [lmap iterm $loads { list $iterm {*}[reset_pin_point $iterm] }]
    set root  [reset_build $tree $items 0 ""]
    [$root findITerm A] connect $root_net
    lappend ::reset_held $root_net

    # The synchronizer stays beside its scan neighbours, out of the keep-outs,
    # with the bypass next to it, so that no repair buffers the second flop's
    # output. The root comes as near as its box allows. The held net from the
    # bypass to the root is never repaired, so the bypass takes the stronger
    # multiplexer.
    reset_place $stage1 [$stage1 getLocation]
    reset_place $stage2 [$stage2 getLocation]
    lassign [$stage2 getLocation] x y
    reset_place $bypass [list [expr {$x + round(12.0 * $dbu)}] $y]
    $bypass swapMaster [[ord::get_db] findMaster [dict get $::reset_plan bypass]]
    lappend ::reset_built $bypass
    reset_settle $root [$bypass getLocation]
    lassign [$root getLocation] x y

    set levels [llength [dict get $::reset_plan $tree fanouts]]
    puts [format "reset_tree: %s tree of %d levels below %s, %d loads, root at %.0f %.0f um" \
              $tree $levels [$bypass getName] [llength $loads] [expr {$x / double($dbu)}] \
              [expr {$y / double($dbu)}]]
}

foreach port [dict get $::reset_plan trunk ports] {
    reset_trunk $port
}

global_connect

# Later repairs leave the planned trees as they stand.
foreach inst $::reset_built {
    $inst setDoNotTouch 1
    lappend ::reset_held [[$inst findITerm X] getNet]
}
foreach net $::reset_held {
    $net setDoNotTouch 1
}
puts "reset_tree: [llength $::reset_built] buffers and bypasses placed and held"
