#==============================================================================
# spares_break.tcl  a layout copy with one spare group damaged
#==============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The group whose gates lie nearest the middle of the core, for an untied input
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_nand2_0$} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $d < $best} {
        set best $d
        set chosen $group
    }
}
if {$best eq ""} {
    error "spares_break: no spare groups in $::env(GOOD_ODB)"
}

switch $::env(BREAK) {
    group {
        # Every cell of the first group on ring_clk is removed, its ties too.
        # The ring has no other group in reach.
        set ring ""
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d+)_ring_flop_0$} [$inst getName] -> ring]} break
        }
        if {$ring eq ""} {
            error "spares_break: no spare group on ring_clk"
        }
        set chosen $ring
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_${chosen}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "spares_break: group $chosen removed, $removed cells"
    }
    input {
        # One input of one gate comes off its tie.
        set gate [$block findInst spare_${chosen}_nand2_0]
        $gate setDoNotTouch 0
        [$gate findITerm B] disconnect
        $gate setDoNotTouch 1
        puts "spares_break: spare_${chosen}_nand2_0/B untied"
    }
    gated {
        # One core spare flop moves to the clock behind the first clock gate.
        set gate ""
        foreach inst [$block getInsts] {
            if {[regexp {gcp} [[$inst getMaster] getName]]} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            error "spares_break: no clock gate in $::env(GOOD_ODB)"
        }
        set flop [$block findInst spare_${chosen}_core_flop_0]
        if {$flop eq "NULL"} {
            error "spares_break: no spare_${chosen}_core_flop_0"
        }
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
        puts "spares_break: spare_${chosen}_core_flop_0 clocked behind [$gate getName]"
    }
    default {
        error "spares_break: unknown damage '$::env(BREAK)'"
    }
}

write_db $::env(BAD_ODB)
