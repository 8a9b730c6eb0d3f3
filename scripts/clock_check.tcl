#==============================================================================
# clock_check.tcl  core_clk insertion delay, skew and SRAM lead
#==============================================================================

proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set insertion_limit [limit CLOCK_INSERTION_LIMIT 2.7]
set skew_limit      [limit CLOCK_SKEW_LIMIT      0.6]
set lead_limit      [limit CLOCK_SRAM_LEAD_LIMIT 0.4]
set enable_limit    [limit CLOCK_ENABLE_SLACK_LIMIT 0.0]

set failures 0

proc result {item ok detail} {
    puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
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

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

#------------------------------------------------------------------------------
# Clock arrivals at the sinks
#------------------------------------------------------------------------------

# A placed database without a tree has the port on every sink's net
set root_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]]]]
if {$root_loads > 64} {
    error "clock_check: core_clk drives $root_loads pins directly, so the database has no clock tree"
}

# Late rising arrivals throughout, so the skew is the spread of one corner
# and one derate, and holds no on-chip variation between early and late.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set sinks [all_registers -clock core_clk -clock_pins]
if {[llength $sinks] == 0} {
    error "clock_check: core_clk clocks no register"
}
set latest   {}
set earliest {}
foreach pin $sinks {
    set time [arrival $pin]
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
    }
}

# Insertion is counted from the port, so a source latency drops out
set port_arrival [get_property [get_ports core_clk] arrival_max_rise]
set insertion    [expr {[lindex $latest 0] - $port_arrival}]
set skew         [expr {[lindex $latest 0] - [lindex $earliest 0]}]

result "insertion delay" [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns at %s, limit %.3f ns" $insertion [lindex $latest 1] $insertion_limit]
result "skew" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns over %d sinks, %.3f ns at %s to %.3f ns at %s, limit %.3f ns" \
        $skew [llength $sinks] [expr {[lindex $earliest 0] - $port_arrival}] [lindex $earliest 1] \
        $insertion [lindex $latest 1] $skew_limit]

#------------------------------------------------------------------------------
# Clock gate enables against the gate's own clock
#------------------------------------------------------------------------------

# The enable has to settle before the clock rises at the gate, which lies
# above the registers in the tree and so sees the edge early.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set worst_enable {}
foreach gate $gates {
    set pin   [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        error "clock_check: no setup slack at [get_full_name $pin]"
    }
    if {$worst_enable eq "" || $slack < [lindex $worst_enable 0]} {
        set worst_enable [list $slack [get_full_name $pin]]
    }
}
if {[llength $gates]} {
    result "gate enable" [expr {[lindex $worst_enable 0] >= $enable_limit}] \
        [format "worst setup slack %.3f ns at %s over %d clock gates, limit %.3f ns" \
            [lindex $worst_enable 0] [lindex $worst_enable 1] [llength $gates] $enable_limit]
} else {
    result "gate enable" 1 "no clock gates"
}

#------------------------------------------------------------------------------
# SRAM clocks against the registers that take their read data
#------------------------------------------------------------------------------

proc is_buffer {cell} {
    regexp {^sg13g2_(buf|dlygate4sd[123])_} [get_property $cell ref_name]
}

# Register clock pins that a net reaches through buffers
proc reader_clocks {net} {
    set clocks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffer $cell]} {
            lappend clocks {*}[reader_clocks [get_nets -of_objects \
                [get_pins -of_objects $cell -filter "direction == output"]]]
        } else {
            lappend clocks {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
        }
    }
    return $clocks
}

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 8} {
    error "clock_check: [llength $srams] SRAMs found, 8 expected"
}
foreach sram $srams {
    set sram_clock [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
    set readers {}
    foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
        lappend readers {*}[reader_clocks [get_nets -of_objects $pin]]
    }
    if {![llength $readers]} {
        error "clock_check: no register reads [get_full_name $sram]"
    }

    set times [lsort -real [lmap pin $readers { arrival $pin }]]
    set sram_time [arrival $sram_clock]
    set lead      [expr {[lindex $times end] - $sram_time}]
    result "SRAM lead" [expr {$lead <= $lead_limit}] \
        [format "%.3f ns ahead of the latest of %d readers (%.3f to %.3f ns), SRAM at %.3f ns, %s, limit %.3f ns" \
            $lead [llength $readers] [expr {[lindex $times 0] - $port_arrival}] \
            [expr {[lindex $times end] - $port_arrival}] [expr {$sram_time - $port_arrival}] \
            [get_full_name $sram] $lead_limit]
}

if {$failures} {
    puts "clock_check: $failures of [expr {3 + [llength $srams]}] checks failed"
    exit 1
}
puts "clock_check: all [expr {3 + [llength $srams]}] checks passed"
