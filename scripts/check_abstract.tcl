#==============================================================================
# check_abstract.tcl  LEF abstract against the final database
#==============================================================================

set failures 0

proc result {item ok detail} {
    puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

read_db  $::env(VIEWS_ODB)
read_lef -library $::env(VIEWS_LEF)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster psync] ne "NULL"} {
        set master [$lib findMaster psync]
    }
}
if {$master eq ""} {
    result "abstract" 0 "no macro psync in $::env(VIEWS_LEF)"
    exit 1
}

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc box_list {boxes} {
    lsort [lmap box $boxes {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

proc overlap {a b} {
    expr {max(0, min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0]))
        * max(0, min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]))}
}

#------------------------------------------------------------------------------
# Outline and pins
#------------------------------------------------------------------------------

result "outline" [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins  [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set missing [lmap name $ports { if {$name in $pins} continue; set name }]
set extra   [lmap name $pins { if {$name in $ports} continue; set name }]
result "pin names" [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $pins] pins for [llength $ports] ports, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"

# Shapes, direction and reach of every port
set wrong {}
set inside {}
set shapes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        continue
    }
    set database {}
    foreach bpin [$bterm getBPins] {
        lappend database {*}[box_list [$bpin getBoxes]]
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
        lappend abstract {*}[box_list [$mpin getGeometry]]
    }
    if {[lsort $database] ne [lsort $abstract] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend wrong $name
    }
    foreach shape $abstract {
        lassign $shape layer x0 y0 x1 y1
        dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
        if {[$bterm getSigType] ni {POWER GROUND}
            && $x0 > [$die xMin] && $y0 > [$die yMin] && $x1 < [$die xMax] && $y1 < [$die yMax]} {
            lappend inside $name
        }
    }
}
result "pin shapes" [expr {![llength $wrong]}] "[llength $wrong] ports differ from the database {[lrange $wrong 0 9]}"
result "pins on the edge" [expr {![llength $inside]}] "[llength $inside] signal pins off the die edge {[lrange $inside 0 9]}"

#------------------------------------------------------------------------------
# Supply straps
#------------------------------------------------------------------------------

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stripes {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
                    && [$box getWireShapeType] eq "STRIPE"} {
                    lappend stripes [list TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set mterm [$master findMTerm $name]
    set abstract {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            lappend abstract {*}[box_list [$mpin getGeometry]]
        }
    }
    set layers [lsort -unique [lmap shape $abstract { lindex $shape 0 }]]
    set widths [lsort -unique -real [lmap shape $abstract { microns [expr {[lindex $shape 3] - [lindex $shape 1]}] }]]
    set lefts  [lsort -integer [lmap shape $abstract { lindex $shape 1 }]]
    set pitches [lsort -unique -real [lmap a [lrange $lefts 0 end-1] b [lrange $lefts 1 end] { microns [expr {$b - $a}] }]]
    result "$name straps" [expr {[llength $abstract] && [lsort $stripes] eq [lsort $abstract] && $layers eq "TopMetal1"}] \
        "[llength $abstract] pin shapes on {$layers}, [llength $stripes] TopMetal1 stripes in the grid,\
         width {$widths} um, x [microns [lindex $lefts 0]] to [microns [lindex $lefts end]] um, steps {$pitches} um"
}

#------------------------------------------------------------------------------
# Obstructions
#------------------------------------------------------------------------------

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every routing layer up to TopMetal1 is closed but for a spacing round each
# pin; TopMetal2 and above stay free.
set die_area [expr {double([$die dx]) * [$die dy]}]
set chip_layer 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {$name eq "TopMetal2"} {
        set chip_layer 1
    }
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    if {$chip_layer} {
        result "free $name" [expr {![llength $boxes]}] "[llength $boxes] obstructions"
        continue
    }

    set pin_boxes [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
    set spacing [$layer getSpacing]
    set hits 0
    set clearance 0.0
    foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        set grown [list [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
                        [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]]
        set clearance [expr {$clearance + double([lindex $grown 2] - [lindex $grown 0]) * ([lindex $grown 3] - [lindex $grown 1])}]
        foreach box $boxes {
            if {[overlap $box $pin] > 0} {
                incr hits
            }
        }
    }
    set sorted [lsort -integer -index 0 $boxes]
    set overlaps 0
    for {set i 0} {$i < [llength $sorted]} {incr i} {
        set a [lindex $sorted $i]
        for {set j [expr {$i + 1}]} {$j < [llength $sorted] && [lindex $sorted $j 0] < [lindex $a 2]} {incr j} {
            if {[overlap $a [lindex $sorted $j]] > 0} {
                incr overlaps
            }
        }
    }
    set covered 0.0
    foreach box $boxes {
        set covered [expr {$covered + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    }
    set open [expr {$die_area - $covered}]
    result "closed $name" [expr {[llength $boxes] && !$hits && !$overlaps && $open <= $clearance + 1}] \
        [format "%d rectangles, %d on pins, %d overlapping, %.1f um2 open for %.1f um2 of pin clearance" \
             [llength $boxes] $hits $overlaps [expr {$open / $dbu / $dbu}] [expr {$clearance / $dbu / $dbu}]]
}

#------------------------------------------------------------------------------
# Pins by interface
#------------------------------------------------------------------------------

proc side {box} {
    lassign $box x0 y0 x1 y1
    set die $::die
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {_.*$} $name {_*} interface
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set key [list $interface [side $shape] [[$box getTechLayer] getName]]
            set along [expr {[side $shape] in {west east} ? [$box yCenter] : [$box xCenter]}]
            dict lappend interfaces $key $along
        }
    }
}
foreach key [lsort [dict keys $interfaces]] {
    set along [lsort -integer [dict get $interfaces $key]]
    puts [format "pins  %-6s %-6s %-8s %4d  %8s to %8s um" {*}$key [llength $along] \
        [microns [lindex $along 0]] [microns [lindex $along end]]]
}

if {$failures} {
    puts "ABSTRACT FAIL  $failures items"
    exit 1
}
puts "ABSTRACT PASS"
