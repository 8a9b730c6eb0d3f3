#==============================================================================
# pins.tcl  port sides by interface
#==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

#------------------------------------------------------------------------------
# SRAM rows
#------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getBBox]
    }
}

set north_top    [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
set south_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set north_row [lsort -integer -index 0 [lmap box $srams {
    if {[$box yMax] != $north_top} continue
    list [$box xMin] [$box xMax] [$box yMin]
}]]
set south_row [lmap box $srams {
    if {[$box yMin] != $south_bottom} continue
    $box xMax
}]

# Carrier gap: the widest space between neighbours of the north row
set gap_width 0
for {set i 1} {$i < [llength $north_row]} {incr i} {
    set left_x1  [lindex $north_row [expr {$i - 1}] 1]
    set right_x0 [lindex $north_row $i 0]
    if {$right_x0 - $left_x1 > $gap_width} {
        set gap_width [expr {$right_x0 - $left_x1}]
        set gap_x0 $left_x1
        set gap_x1 $right_x0
    }
}

# Channel A: between the north row and the SRAM tops below it
set north_bottom [lindex $north_row 0 2]
set row2_top [tcl::mathfunc::max {*}[lmap box $srams {
    if {[$box yMax] >= $north_bottom} continue
    $box yMax
}]]

set south_x1 [tcl::mathfunc::max {*}$south_row]

#------------------------------------------------------------------------------
# Regions in um
#------------------------------------------------------------------------------

set core_y0 [microns [$core yMin]]

# West: clock and reset at the southwest corner, then samples and ring
set_io_pin_constraint -pin_names {core_clk} -region left:[expr {$core_y0 + 4}]-[expr {$core_y0 + 12}]
set_io_pin_constraint -pin_names {rst_n}    -region left:[expr {$core_y0 + 14}]-[expr {$core_y0 + 24}]
set_io_pin_constraint -pin_names [ports {smp_*}]  -region left:[expr {$core_y0 + 250}]-[expr {$core_y0 + 600}]
set_io_pin_constraint -pin_names [ports {ring_*}] -region left:[expr {$core_y0 + 620}]-[expr {$core_y0 + 700}]

# North: carriers over the gap between pair banks 0 and 1, widened over the
# free strip above the banks
set_io_pin_constraint -pin_names [ports {car_*}] \
    -region top:[expr {[microns $gap_x0] - 40}]-[expr {[microns $gap_x1] + 40}]

# East: requests and estimates at the height of channel A
set_io_pin_constraint -pin_names [ports {req_* est_*}] \
    -region right:[microns $row2_top]-[microns $north_bottom]

# South: P1 results east of the delay lines, scan further east
set p1_x0 [expr {[microns $south_x1] + 40}]
set_io_pin_constraint -pin_names [ports {p1_*}]   -region bottom:$p1_x0-[expr {$p1_x0 + 250}]
set_io_pin_constraint -pin_names [ports {scan_*}] -region bottom:[expr {$p1_x0 + 270}]-[expr {$p1_x0 + 420}]

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

place_pins -hor_layers Metal3 -ver_layers Metal2

# Release 1.0's places, which every later release keeps
source [file join [file dirname [file normalize [info script]]] pins_release.tcl]

# Fixed, so that the flow's own pin placement leaves them where they are
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
