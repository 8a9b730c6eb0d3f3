#==============================================================================
# check_spares.tcl  spare cell count, kinds, spread and ties
#==============================================================================

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Plan
#------------------------------------------------------------------------------

# Least count of each kind over the block, and of each kind in a group
set plan_total {
    inv 166  buf 58  nand2 76  nor2 56  a21oi 46  o21ai 38  a22oi 88
    xor2 38  nand3 28  nor3 32  mux2 2  and2 60  nor2b 60  nand4 60  nor4 60
    core_flop 50  ring_flop 4
}
set group_kinds {inv buf nand2 nor2 a21oi o21ai a22oi xor2 nand3 nor3 mux2 and2 nor2b nand4 nor4}
set masters {
    inv   sg13g2_inv_2     buf   sg13g2_buf_4     nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1    a21oi sg13g2_a21oi_1   o21ai sg13g2_o21ai_1
    a22oi sg13g2_a22oi_1   xor2  sg13g2_xor2_1    nand3 sg13g2_nand3_1
    nor3  sg13g2_nor3_1    mux2  sg13g2_mux2_1    and2  sg13g2_and2_1
    nor2b sg13g2_nor2b_1   nand4 sg13g2_nand4_1   nor4  sg13g2_nor4_1
    core_flop sg13g2_sdfrbpq_1  ring_flop sg13g2_sdfrbpq_1
}
set reach [expr {round([expr {[info exists ::env(SPARES_REACH)] ? $::env(SPARES_REACH) : 200.0}] * $dbu)}]

set failures 0
proc result {ok item text} {
    puts [format "%-4s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failures }
}

#------------------------------------------------------------------------------
# Netlist walks
#------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The input port that clocks a pin, through buffers, inverters and gates.
# A clock gate on the way is named after the port, since a spare flop behind
# one takes no clock while the gate is shut.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[regexp {gcp} [[$inst getMaster] getName]]} {
            return "[clock_port [$inst findITerm CLK]] behind [$inst getName]"
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# tiehi, tielo, or the driver's master for a net that is not tied
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return open }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return undriven }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} { return [string range [$master getName] 10 end] }
    return [$master getName]
}

proc has_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

#------------------------------------------------------------------------------
# Spare cells by group
#------------------------------------------------------------------------------

set groups {}
set logic  {}
set ring   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_(\w+?)_(\d+)$} $name -> group kind index]} {
        if {[string match tie* $kind]} continue
        dict lappend groups $group [list $kind $inst]
        continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^sg13g2_(tie|fill|decap|antenna|buf_|dlygate)} [$master getName]]} continue

    # Repair buffers long wires with inverter pairs as well, where no fix
    # needs a gate.
    if {[string match rebuffer* $name] && [string match sg13g2_inv_* [$master getName]]} continue
    lappend logic [centre $inst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm SCD] ne "NULL" && [clock_port $clock] eq "ring_clk"} {
        lappend ring [centre $inst]
    }
}

#------------------------------------------------------------------------------
# Count and kinds
#------------------------------------------------------------------------------

set totals {}
set wrong_kind {}
set short_groups {}
set group_places {}
set ring_places {}
dict for {group cells} $groups {
    set kinds {}
    set points {}
    foreach cell $cells {
        lassign $cell kind inst
        dict incr kinds $kind
        dict incr totals $kind
        lappend points [centre $inst]
        if {![dict exists $masters $kind] || [[$inst getMaster] getName] ne [dict get $masters $kind]} {
            lappend wrong_kind "[$inst getName] is [[$inst getMaster] getName]"
        }
    }
    set missing [lmap kind $group_kinds { expr {[dict exists $kinds $kind] ? [continue] : $kind} }]
    if {[llength $missing]} {
        lappend short_groups "group $group lacks $missing"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set place [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    lappend group_places $place
    if {[dict exists $kinds ring_flop]} { lappend ring_places $place }
}

set low {}
dict for {kind need} $plan_total {
    set have [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
    if {$have < $need} { lappend low "$kind $have of $need" }
}
set summary [join [lmap {kind need} $plan_total {
    format "%s %d" $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
}] ", "]
result [expr {[dict size $groups] > 0 && ![llength $low]}] count \
    "[dict size $groups] groups; $summary[expr {[llength $low] ? "; short: [join $low {, }]" : ""}]"
result [expr {![llength $wrong_kind] && ![llength $short_groups]}] kinds \
    "[expr {[llength $wrong_kind] + [llength $short_groups]}] faults [lrange [concat $wrong_kind $short_groups] 0 3]"

#------------------------------------------------------------------------------
# Spread: every logic cell and ring register within reach of a group
#------------------------------------------------------------------------------

proc worst_reach {points places} {
    set tile [expr {$::reach}]
    set by_tile {}
    foreach place $places {
        dict lappend by_tile [list [expr {[lindex $place 0] / $tile}] [expr {[lindex $place 1] / $tile}]] $place
    }
    set worst 0
    set where {}
    set out 0
    foreach point $points {
        set column [expr {[lindex $point 0] / $tile}]
        set row    [expr {[lindex $point 1] / $tile}]
        set best ""
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $by_tile $key]} continue
                foreach place [dict get $by_tile $key] {
                    set d [distance $point $place]
                    if {$best eq "" || $d < $best} { set best $d }
                }
            }
        }
        if {$best eq "" || $best > $::reach} {
            incr out
            if {$best eq ""} { set best [expr {2 * $::reach}] }
        }
        if {$best > $worst} {
            set worst $best
            set where $point
        }
    }
    list $out $worst $where
}

proc microns {value} {
    format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach {item points places} [list spread $logic $group_places "ring spread" $ring $ring_places] {
    lassign [worst_reach $points $places] out worst where
    result [expr {[llength $points] > 0 && !$out}] $item [format \
        "%d cells, %d beyond %s um of a group; farthest %s um at (%s, %s) um" \
        [llength $points] $out [microns $::reach] [microns $worst] \
        [microns [lindex $where 0]] [microns [lindex $where 1]]]
}

#------------------------------------------------------------------------------
# Ties, holds and clocks
#------------------------------------------------------------------------------

set faults {}
set used {}
set kept 0
dict for {group cells} $groups {
    foreach cell $cells {
        lassign $cell kind inst
        set name [$inst getName]
        if {[string match *flop $kind]} {
            set clock [clock_port [$inst findITerm CLK]]
            set domain [expr {$kind eq "ring_flop" ? "ring_clk" : "core_clk"}]
            if {$clock ne $domain} { lappend faults "$name clocked from '$clock'" }
            if {[[$inst findITerm SCE] getNet] eq "NULL"} { lappend faults "$name has no scan enable" }
            set data  [tied [$inst findITerm D]]
            set reset [tied [$inst findITerm RESET_B]]
            if {$data in {open undriven}} {
                lappend faults "$name D is $data"
            } elseif {$data ne "lo"} {
                lappend used $name
            }
            if {$reset in {open undriven}} { lappend faults "$name RESET_B is $reset" }
            continue
        }
        if {[$inst isDoNotTouch]} { incr kept } else { lappend faults "$name is not dont_touch" }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set states [lmap iterm $inputs { tied $iterm }]
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        foreach iterm $inputs state $states {
            if {$state in {open undriven}} {
                lappend faults "$name/[[$iterm getMTerm] getName] is $state"
            }
        }
        set free [expr {[llength [lsearch -all -inline -not -regexp $states {^(lo|hi)$}]] == 0}]
        if {[has_loads $output]} {
            if {$free} { lappend faults "$name drives a load with every input tied" }
            lappend used $name
        } elseif {!$free} {
            lappend faults "$name has an input off its tie but drives nothing"
        }
    }
}
result [expr {![llength $faults]}] ties [format "%d faults %s; %d gates dont_touch, %d in use%s" \
    [llength $faults] [lrange $faults 0 3] $kept [llength $used] \
    [expr {[llength $used] ? " ([lrange $used 0 7])" : ""}]]

if {$failures} {
    puts "SPARES FAIL  $failures of 5 checks"
    exit 1
}
puts "SPARES PASS"
exit 0
