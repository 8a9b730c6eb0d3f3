#==============================================================================
# check_flow.tcl  constraints, macros and supplies of a placed stage
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc result {ok item text} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $text]
    } else {
        puts [format "FAIL  %-22s %s" $item $text]
        incr ::failures
    }
}

#------------------------------------------------------------------------------
# Design and libraries
#------------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    result 0 setup "no readable database in CHECK_ODB"
    exit 1
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Constraints: every query matches, every endpoint is constrained
#------------------------------------------------------------------------------

# An object query that finds nothing only warns in the timer, so each query
# of the SDC is wrapped and its empty results are counted.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command _unwrapped_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [_unwrapped_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

foreach mode {func shift capture} {
    set ::env(SIGNOFF_MODE) $mode
    set ::unmatched {}
    if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
        result 0 "sdc $mode" "the constraints stop: $message"
        continue
    }
    result [expr {[llength $::unmatched] == 0}] "sdc $mode" \
        "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 4]"

    set report [file join [file dirname $::env(CHECK_REPORT)] check_setup_$mode.txt]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set lines [lsearch -all -inline -not -exact $lines ""]
    result [expr {[llength $lines] == 0}] "constrained $mode" \
        "[llength $lines] lines from check_setup [lrange $lines 0 3]"
}

#------------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, apart from each other
#------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 8}] "macro count" "[llength $macros] SRAMs"

foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlap {}
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend overlap [$other getName]
        }
    }
    result [expr {$inside && $fixed && [llength $overlap] == 0}] "macro legal" \
        "[$inst getName] [$inst getPlacementStatus] inside $inside overlaps {$overlap}"
}

#------------------------------------------------------------------------------
# Supplies: every supply pin of every instance is connected
#------------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $open_pins] == 0}] "supplies" \
    "[llength $open_pins] unconnected supply pins [lrange $open_pins 0 4]"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wired [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}]
    result $wired "supply $net_name" "special wiring present: $wired"
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_flow: $failures FAIL"
    exit 1
}
puts "check_flow: all PASS"
