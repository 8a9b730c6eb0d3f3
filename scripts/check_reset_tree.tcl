#==============================================================================
# check_reset_tree.tcl  reset tree depth and delay against the plan
#==============================================================================

source flow/reset_plan.tcl

set failures 0

proc result {item ok detail} {
    puts [format "%s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

#------------------------------------------------------------------------------
# Slow corner with the sign-off constraints of the functional mode
#------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
}

read_db $::env(RESET_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
read_sdc $::env(RESET_SDC)
source $platform/setRC.tcl

if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
    read_spef $::env(RESET_SPEF)
    puts "parasitics from $::env(RESET_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Whether a pin takes scan_mode, through buffers
proc scan_mode_driven {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[lsearch [lmap bterm [$net getBTerms] { $bterm getName }] scan_mode] >= 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Drivers over the constraints' capacitance limit
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set ::over_limit [regexp -all -inline -line {^\S+/X(?=\s)} [sta::redirect_string_end]]

proc rise_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

#------------------------------------------------------------------------------
# Trees below the scan bypass of each synchronizer
#------------------------------------------------------------------------------

foreach tree [dict get $::reset_plan trees] {
    set synchronizer [dict get $::reset_plan $tree synchronizer]
    set fanouts [dict get $::reset_plan $tree fanouts]
    set cells   [dict get $::reset_plan $tree cells]
    set limit   [dict get $::reset_plan $tree delay]
    if {[info exists ::env(RESET_DELAY_LIMIT)]} {
        set limit $::env(RESET_DELAY_LIMIT)
    }
    set levels  [llength $fanouts]

    set stage2 [$block findInst "$synchronizer.stage2_q\$_DFF_PN0_"]
    if {$stage2 eq "NULL"} {
        result "$tree tree" 0 "no synchronizer $synchronizer"
        continue
    }
    # Repairs may buffer the synchronizer's output, which also feeds the
    # next flop of its scan chain.
    set bypass ""
    set queue [list [[$stage2 findITerm Q] getNet]]
    while {$bypass eq "" && [llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[$inst findITerm S] ne "NULL" && [scan_mode_driven [$inst findITerm S]]} {
                set bypass $inst
            }
        }
    }
    if {$bypass eq ""} {
        result "$tree tree" 0 "no scan_mode bypass behind $synchronizer"
        continue
    }

    # Level by level from the bypass output; a buffer's level is the number
    # of buffers from the bypass down to it.
    set depths   [dict create]
    set kinds    {}
    set overfull {}
    set single   {}
    set outputs  {}
    set counts   [lrepeat $levels 0]
    set widest   [lrepeat $levels 0]
    set heaviest [lrepeat $levels 0.0]
    set heavy    {}
    if {"[$bypass getName]/X" in $::over_limit} {
        lappend heavy [$bypass getName]
    }
    set sinks    {}
    set frontier [list [list [[$bypass findITerm X] getNet] 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net depth
        set frontier [lrange $frontier 1 end]
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {$depth > 0} {
            set level [expr {min($depth, $levels) - 1}]
            lset widest $level [expr {max([lindex $widest $level], [llength $loads])}]
            set load [get_property [get_nets [$net getName]] capacitance]
            lset heaviest $level [expr {max([lindex $heaviest $level], $load)}]
            if {$depth <= $levels && [llength $loads] > [lindex $fanouts $level]} {
                lappend overfull "[$net getName] [llength $loads]"
            }
            if {$depth < $levels && [llength $loads] < 2} {
                lappend single [$net getName]
            }
        }
        foreach iterm $loads {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                if {"[$inst getName]/X" in $::over_limit} {
                    lappend heavy [$inst getName]
                }
                if {[string match sg13g2_inv_* $master]} {
                    result "$tree tree" 0 "inverter [$inst getName] in the tree"
                }
                if {$depth < $levels} {
                    lset counts $depth [expr {[lindex $counts $depth] + 1}]
                    if {$master ne [lindex $cells $depth]} {
                        lappend kinds "[$inst getName] $master"
                    }
                }
                lappend frontier [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
                lappend outputs [list $depth [$inst getName]/X]
            } else {
                dict incr depths $depth
                lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $depth]
            }
        }
    }

    set shown [join [lmap depth [lsort -integer [dict keys $depths]] { format "%d at %d" [dict get $depths $depth] $depth }] ", "]
    puts [format "tree %s: %d loads, buffers by level %s, widest fanout by level %s" \
              $tree [llength $sinks] [join $counts /] [join $widest /]]
    puts [format "tree %s: largest net by level %s pF" \
              $tree [join [lmap load $heaviest { format %.3f $load }] /]]
    result "$tree depth" [expr {[dict keys $depths] eq [list $levels]}] \
        "loads by buffers passed: $shown; the plan has $levels levels"
    result "$tree fanout" [expr {![llength $overfull]}] \
        "at most [join $fanouts /] by level[expr {[llength $overfull] ? ", over on [join [lrange $overfull 0 4] {; }]" : ""}]"
    result "$tree branches" [expr {![llength $single]}] \
        "two or more below every buffer above the leaves[expr {[llength $single] ? ", one on [join [lrange $single 0 4] {, }]" : ""}]"
    result "$tree buffers" [expr {![llength $kinds]}] \
        "[join $cells /] by level[expr {[llength $kinds] ? ", other on [join [lrange $kinds 0 4] {; }]" : ""}]"

    result "$tree loads" [expr {![llength $heavy]}] \
        "largest net [format %.3f [tcl::mathfunc::max {*}$heaviest]] pF[expr {[llength $heavy] ? ", over the limit on [join $heavy {, }]" : ", within the limit"}]"

    # Delay from the bypass output to the farthest load, release edge
    set start [rise_arrival [$bypass getName]/X]
    set latest [lrepeat $levels 0.0]
    foreach output $outputs {
        lassign $output depth pin
        if {$depth < $levels} {
            lset latest $depth [expr {max([lindex $latest $depth], [rise_arrival $pin] - $start)}]
        }
    }
    puts [format "tree %s: latest buffer output by level %s ns" \
              $tree [join [lmap delay $latest { format %.3f $delay }] /]]
    set farthest 0.0
    set where ""
    foreach sink $sinks {
        set delay [expr {[rise_arrival [lindex $sink 0]] - $start}]
        if {$delay > $farthest} {
            set farthest $delay
            set where [lindex $sink 0]
        }
    }
    result "$tree delay" [expr {$farthest <= $limit}] \
        [format "%.3f ns to the farthest load %s, limit %.2f ns" $farthest $where $limit]
}

#------------------------------------------------------------------------------
# Trunks from the reset pins
#------------------------------------------------------------------------------

# A hop runs from a driver on the trunk to the farthest load of its net.
set spacing [dict get $::reset_plan trunk spacing]
set limit   [dict get $::reset_plan trunk delay]
if {[info exists ::env(RESET_DELAY_LIMIT)]} {
    set limit $::env(RESET_DELAY_LIMIT)
}
set dbu [$block getDbUnitsPerMicron]

foreach port [dict get $::reset_plan trunk ports] {
    set input ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set input [$iterm getInst]
    }
    if {$input eq ""} {
        result "$port trunk" 0 "no input buffer on $port"
        continue
    }
    set repeaters 0
    set longest   0.0
    set hop_where ""
    set loads     {}
    set queue     [list $input]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue  [lrange $queue 1 end]
        lassign [$driver getLocation] x0 y0
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x1 y1
            set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            if {$hop > $longest} {
                set longest   $hop
                set hop_where "[$driver getName] to [$inst getName]"
            }
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                if {[string match ${port}_trunk* [$inst getName]]} {
                    incr repeaters
                }
                lappend queue $inst
            } else {
                lappend loads [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set latest 0.0
    set where  ""
    foreach load $loads {
        set arrival [rise_arrival $load]
        if {$arrival > $latest} {
            set latest $arrival
            set where  $load
        }
    }
    puts [format "trunk %s: %d repeaters, %d loads, longest hop %.0f um, %.3f ns from the pin to the latest" \
              $port $repeaters [llength $loads] $longest $latest]
    result "$port repeaters" [expr {$repeaters > 0}] "$repeaters repeaters of the plan's trunk"
    result "$port spacing" [expr {$longest <= $spacing}] \
        [format "longest hop %.0f um (%s), limit %.0f um" $longest $hop_where $spacing]
    result "$port delay" [expr {$latest <= $limit}] \
        [format "%.3f ns from the pin to %s, limit %.2f ns" $latest $where $limit]
}

if {$failures} {
    puts "RESET TREE FAIL  $failures items"
    exit 1
}
puts "RESET TREE PASS"
