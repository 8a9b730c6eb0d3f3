#==============================================================================
# spares.tcl  spare cell groups after global placement
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Group contents and spacing
#------------------------------------------------------------------------------

set ::spare_gates {
    inv   sg13g2_inv_2    3
    buf   sg13g2_buf_4    1
    nand2 sg13g2_nand2_1  2
    nor2  sg13g2_nor2_1   1
    a21oi sg13g2_a21oi_1  1
    o21ai sg13g2_o21ai_1  1
    a22oi sg13g2_a22oi_1  2
    xor2  sg13g2_xor2_1   1
    nand3 sg13g2_nand3_1  1
    nor3  sg13g2_nor3_1   1
    mux2  sg13g2_mux2_1   1
    and2  sg13g2_and2_1   1
    nor2b sg13g2_nor2b_1  1
    nand4 sg13g2_nand4_1  1
    nor4  sg13g2_nor4_1   1
}
set ::spare_flop     sg13g2_sdfrbpq_1
set ::tie_fanout     8
set core_flops       1
set ring_flops       4

# A group serves the logic within 200 um (Manhattan). Groups are planned on
# tiles of that size and placed at the middle of each tile's logic, and
# 20 um are kept in hand for legalization and the cells that repair adds.
set reach            [expr {round(180.0 * $dbu)}]
set tile             [expr {round(200.0 * $dbu)}]
set tile_min_cells   20

#------------------------------------------------------------------------------
# Logic cells and ring registers
#------------------------------------------------------------------------------

# Buffers are left out: repair puts them on long wires between the SRAMs,
# where no fix would need a gate.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^sg13g2_(tie|buf_|dlygate)} [$master getName]]} { return 0 }
    expr {![string match spare_* [$inst getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ring_net  [[$block findBTerm ring_clk] getNet]
set core_net  [[$block findBTerm core_clk] getNet]
set ::scan_en [[$block findBTerm scan_en] getNet]

set logic {}
set ring  {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set point [centre $inst]
    lappend logic $point
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] eq $ring_net} {
        lappend ring $point
    }
}
if {![llength $ring]} {
    error "spares: no register on ring_clk"
}

#------------------------------------------------------------------------------
# Group places
#------------------------------------------------------------------------------

proc mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $points]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point places} {
    set best ""
    foreach place $places {
        set d [distance $point $place]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

# One group at the mean of each well filled tile
set tiles {}
foreach point $logic {
    lassign $point x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $point
}
set places {}
dict for {key points} $tiles {
    if {[llength $points] >= $tile_min_cells} {
        lappend places [mean $points]
    }
}

# Then a group for each stretch of logic still out of reach, at the mean of
# the stray cells within half a reach of the first one
proc cover {points places reach} {
    set added {}
    while 1 {
        set stray {}
        foreach point $points {
            set d [nearest $point [concat $places $added]]
            if {$d eq "" || $d > $reach} { lappend stray $point }
        }
        if {![llength $stray]} break
        set first [lindex $stray 0]
        set cluster {}
        foreach point $stray {
            if {[distance $point $first] <= $reach / 2} { lappend cluster $point }
        }
        lappend added [mean $cluster]
    }
    return $added
}

# Only the cells near a tile's edge can be out of reach, so each tile is
# searched against its own and its neighbours' groups.
set by_tile {}
foreach place $places {
    lassign $place x y
    dict lappend by_tile [list [expr {$x / $tile}] [expr {$y / $tile}]] $place
}
set extra {}
dict for {key points} $tiles {
    lassign $key column row
    set near $extra
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $by_tile $other]} {
                lappend near {*}[dict get $by_tile $other]
            }
        }
    }
    lappend extra {*}[cover $points $near $reach]
}
set places [concat $places $extra]

# Ring registers need ring_clk flops of their own within reach.
set ring_places [cover $ring {} $reach]

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------

proc make_cell {name master_name point} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie cells, each driving at most tie_fanout inputs
proc tie {group kind iterm} {
    set key $group/$kind
    if {![dict exists $::tie_state $key] || [lindex [dict get $::tie_state $key] 1] >= $::tie_fanout} {
        set index [expr {[dict exists $::tie_state $key] ? [lindex [dict get $::tie_state $key] 2] + 1 : 0}]
        set name  spare_${group}_tie${kind}_$index
        set cell  [make_cell $name sg13g2_tie$kind [centre [$iterm getInst]]]
        set net   [odb::dbNet_create [ord::get_db_block] ${name}_net]
        [$cell findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
        dict set ::tie_state $key [list $net 0 $index]
        lappend ::spare_kept $name
    }
    lassign [dict get $::tie_state $key] net count index
    $iterm connect $net
    dict set ::tie_state $key [list $net [incr count] $index]
}

set ::tie_state  {}
set ::spare_kept {}
set group 0

proc add_group {group point flop_count clock_net domain} {
    lassign $point x y
    set step [expr {round(2.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set offset 0

    foreach {kind master count} $::spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            set cell [make_cell spare_${group}_${kind}_$index $master [list [expr {$x + $offset}] $y]]
            incr offset $step
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { tie $group lo $iterm }
            }
            lappend ::spare_kept [$cell getName]
        }
    }

    # Flops stay free for the tree builder, with D tied low, the reset held
    # off and the clock on its domain's net. The scan chains take them in.
    for {set index 0} {$index < $flop_count} {incr index} {
        set cell [make_cell spare_${group}_${domain}_flop_$index $::spare_flop [list [expr {$x + $offset}] $y]]
        incr offset $step
        tie $group lo [$cell findITerm D]
        tie $group hi [$cell findITerm RESET_B]
        [$cell findITerm CLK] connect $clock_net
        [$cell findITerm SCE] connect $::scan_en
    }
}

foreach place $places {
    add_group $group $place $core_flops $core_net core
    incr group
}
foreach place $ring_places {
    add_group $group $place $ring_flops $ring_net ring
    incr group
}

# Gates and ties are kept from repair, resizing and removal.
set_dont_touch $::spare_kept

global_connect

puts [format "spares: %d groups (%d from tiles, %d for stray logic, %d on ring_clk), %d logic cells, %d ring registers" \
          $group [expr {[llength $places] - [llength $extra]}] [llength $extra] [llength $ring_places] \
          [llength $logic] [llength $ring]]
