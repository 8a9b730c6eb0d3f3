#==============================================================================
# gate_place.tcl  clock gates moved to their registers
#==============================================================================

# Global placement pulls a clock gate towards the clock root as much as towards
# its registers, which would stretch the gated branch. Each gate goes to the
# middle of the pins that it clocks; the flow's legalization follows.
set block [ord::get_db_block]
set moved 0
set travel 0.0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "gate_place: [$inst getName] clocks nothing"
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    $inst setLocation $x $y
    set travel [expr {$travel + abs($x - $old_x) + abs($y - $old_y)}]
    incr moved
}
set units [$block getDbUnitsPerMicron]
puts [format "gate_place: %d clock gates moved to their registers, %.0f um in all" $moved [expr {$travel / $units}]]
