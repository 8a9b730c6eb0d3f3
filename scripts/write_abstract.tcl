#==============================================================================
# write_abstract.tcl  LEF abstract of the loaded block
#==============================================================================

# Sourced with the block loaded, abstract_file naming the output and
# clock_ports the ports that carry clocks.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "write_abstract: the die does not start at the origin"
}

proc microns {value} {
    set text [format %.3f [expr {$value / double($::dbu)}]]
    regsub {\.?0+$} $text {} text
    return $text
}

proc rect_text {box} {
    format "RECT %s %s %s %s ;" [microns [lindex $box 0]] [microns [lindex $box 1]] \
        [microns [lindex $box 2]] [microns [lindex $box 3]]
}

# The region minus the cuts, as rectangles: slabs across the layer, then
# pieces of equal extent in neighbouring slabs joined. With transpose the
# slabs run the other way, which suits pins on the east and west edges.
proc subtract {region cuts transpose} {
    if {$transpose} {
        set swap {{box} { list [lindex $box 1] [lindex $box 0] [lindex $box 3] [lindex $box 2] }}
        set region [apply $swap $region]
        set cuts [lmap cut $cuts { apply $swap $cut }]
    }
    lassign $region x0 y0 x1 y1

    set edges [list $y0 $y1]
    foreach cut $cuts {
        foreach y [list [lindex $cut 1] [lindex $cut 3]] {
            if {$y > $y0 && $y < $y1} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -integer -unique $edges]

    set done {}
    set open {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans {}
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cy0 < $top && $cy1 > $bottom && $cx1 > $x0 && $cx0 < $x1} {
                lappend spans [list [expr {max($cx0, $x0)}] [expr {min($cx1, $x1)}]]
            }
        }
        set pieces {}
        set from $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $from} {
                lappend pieces [list $from $start]
            }
            set from [expr {max($from, $end)}]
        }
        if {$from < $x1} {
            lappend pieces [list $from $x1]
        }

        set still_open {}
        foreach piece $pieces {
            if {[dict exists $open $piece]} {
                dict set still_open $piece [dict get $open $piece]
                dict unset open $piece
            } else {
                dict set still_open $piece $bottom
            }
        }
        dict for {piece start} $open {
            lappend done [list [lindex $piece 0] $start [lindex $piece 1] $bottom]
        }
        set open $still_open
    }
    dict for {piece start} $open {
        lappend done [list [lindex $piece 0] $start [lindex $piece 1] $y1]
    }

    if {$transpose} {
        set done [lmap box $done { apply $swap $box }]
    }
    lsort -integer -index 1 [lsort -integer -index 0 $done]
}

#------------------------------------------------------------------------------
# Pins from the database
#------------------------------------------------------------------------------

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$bterm getName]
    } else {
        lappend signal_pins [$bterm getName]
    }
}
set signal_pins [lsort -dictionary $signal_pins]
set supply_pins [lsort $supply_pins]

# {layer {box ...}} of one port, boxes in dbu and sorted
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict map {layer boxes} $shapes {
        lsort -integer -index 1 [lsort -integer -index 0 $boxes]
    }
}

# Gate and diffusion areas that the chip's antenna check sees at a port
proc antenna_areas {bterm} {
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list $gate $diffusion]
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {$model ne "NULL"} {
            foreach entry [$model getGateArea] {
                set gate [expr {$gate + [lindex $entry 0]}]
            }
        }
        foreach entry [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $entry 0]}]
        }
    }
    list $gate $diffusion
}

#------------------------------------------------------------------------------
# Obstructions
#------------------------------------------------------------------------------

# Every routing layer below the chip's own layer is closed over the block.
# Each pin is cut out of its layer with the layer's spacing around it, so the
# chip's wires reach the signal pins from outside and its vias land on the
# supply straps.
set chip_layer TopMetal2
set die_box [list 0 0 [$die xMax] [$die yMax]]

set cuts {}
foreach name [concat $signal_pins $supply_pins] {
    dict for {layer boxes} [pin_shapes [$block findBTerm $name]] {
        set spacing [[$tech findLayer $layer] getSpacing]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            dict lappend cuts $layer [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                                           [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
    }
}

set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $chip_layer} {
        break
    }
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set layer_cuts [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
    set across [subtract $die_box $layer_cuts 0]
    set along  [subtract $die_box $layer_cuts 1]
    dict set obstructions $name [expr {[llength $along] < [llength $across] ? $along : $across}]
}
if {![dict exists $obstructions TopMetal1]} {
    error "write_abstract: no routing layer TopMetal1 below $chip_layer"
}

#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

set design [$block getName]
set lef [open $abstract_file w]

puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;"

# Signal pins
foreach name $signal_pins {
    set bterm [$block findBTerm $name]
    set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
    lassign [antenna_areas $bterm] gate diffusion
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    if {$gate > 0} {
        puts $lef "    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
    if {$diffusion > 0} {
        puts $lef "    ANTENNADIFFAREA [format %.4f $diffusion] ;"
    }
    puts $lef "    PORT"
    dict for {layer boxes} [pin_shapes $bterm] {
        puts $lef "      LAYER $layer ;"
        foreach box $boxes {
            puts $lef "        [rect_text $box]"
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

# Supply pins: the grid's straps on TopMetal1
foreach name $supply_pins {
    set bterm [$block findBTerm $name]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [$bterm getSigType] ;"
    puts $lef "    PORT"
    dict for {layer boxes} [pin_shapes $bterm] {
        puts $lef "      LAYER $layer ;"
        foreach box $boxes {
            puts $lef "        [rect_text $box]"
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

puts $lef "  OBS"
dict for {layer boxes} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach box $boxes {
        puts $lef "      [rect_text $box]"
    }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "write_abstract: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins,\
      [tcl::mathop::+ {*}[lmap {layer boxes} $obstructions {llength $boxes}]] obstruction rectangles"
