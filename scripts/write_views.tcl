#==============================================================================
# write_views.tcl  hand-off views of the final block
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set view     $::env(HANDOFF_VIEW)
set out      $::env(HANDOFF_DIR)

# Liberty of one corner
set libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
switch $view {
    layout      { set corner slow }
    constraints { set corner slow }
    model       { set corner $::env(HANDOFF_CORNER) }
    default     { error "write_views: unknown view $view" }
}
if {![dict exists $libs $corner]} {
    error "write_views: unknown corner $corner"
}
lassign [dict get $libs $corner] cells sram_corner

read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_$sram_corner.lib
}

read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set mode [expr {$view eq "constraints" ? $::env(SIGNOFF_MODE) : "func"}]
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Abstract and netlist
#------------------------------------------------------------------------------

if {$view eq "layout"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set abstract_file $out/psync.lef
    source [file join [file dirname [info script]] write_abstract.tcl]

    # Fill cells carry no signal pin, so the netlist leaves them out, and
    # would leave out decap and tap cells too. Antenna diodes stay: they load
    # their nets, the extraction names their pins, and LVS of the chip needs
    # them.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
            if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
                lappend physical [$master getName]
            }
        }
    }
    set used {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $physical} {
            dict incr used $name
        }
    }
    write_verilog -remove_cells $physical $out/psync.v.body

    set netlist [open $out/psync.v w]
    puts $netlist "// Routed netlist of psync. Left out as physical only:"
    dict for {name count} [lsort -stride 2 -index 0 $used] {
        puts $netlist "//   [format %-16s $name] $count instances"
    }
    puts $netlist "// Antenna diodes (sg13g2_antennanp) are kept on their nets."
    set body [open $out/psync.v.body]
    fcopy $body $netlist
    close $body
    close $netlist
    file delete $out/psync.v.body
}

#------------------------------------------------------------------------------
# Constraints of one mode
#------------------------------------------------------------------------------

# Port budgets come out against the reference register that the final layout
# gives each clock, so the file holds no helper calls.
if {$view eq "constraints"} {
    write_sdc -digits 4 $out/psync_$mode.sdc
}

#------------------------------------------------------------------------------
# Timing model of one corner
#------------------------------------------------------------------------------

# A row of Liberty table values, each number multiplied by a factor
proc scale_row {row factor} {
    set result ""
    while {[regexp -indices {"([^"]*)"} $row whole inner]} {
        append result [string range $row 0 [expr {[lindex $whole 0] - 1}]]
        set numbers [split [string range $row {*}$inner] ,]
        set scaled [lmap number $numbers {
            regsub {\.?0+$} [format %.5f [expr {$number * $factor}]] {}
        }]
        append result \" [join $scaled ,] \"
        set row [string range $row [expr {[lindex $whole 1] + 1}] end]
    }
    append result $row
}

# One timing group with its delay tables derated: clock to output and the
# clock tree's longest path late, their early groups (with an sdf_cond) and
# the shortest tree path early
proc derate_group {body derates} {
    regexp {timing_type : (\w+);} $body -> type
    if {$type in {rising_edge falling_edge combinational}} {
        set edge [expr {[string match {*sdf_cond*} $body] ? "early" : "late"}]
    } elseif {$type eq "min_clock_tree_path"} {
        set edge early
    } elseif {$type eq "max_clock_tree_path"} {
        set edge late
    } else {
        return $body
    }
    set factor [dict get $derates $edge]
    set rows {}
    set inside 0
    foreach row [split $body \n] {
        if {[regexp {^\s*(cell_rise|cell_fall)\(} $row]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*\}} $row]} {
            set inside 0
        } elseif {$inside} {
            set row [scale_row $row $factor]
        }
        lappend rows $row
    }
    join $rows \n
}

if {$view eq "model"} {
    set model $out/psync_$corner.lib
    write_timing_model -library_name psync_$corner -cell_name psync $model

    set file [open $model]
    set text [read $file]
    close $file

    # The model writer derates setup and hold arcs but leaves clock to output
    # and clock tree arcs at their underated delay, early and late alike,
    # which read 0.12 ns optimistic at an output at the slow corner. Every
    # cell and net on those paths carries the same derate, so each arc is
    # scaled by it.
    set sdc [open $::env(HANDOFF_SDC)]
    foreach line [split [read $sdc] \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line \
                 -> edge kind factor]} {
            dict set factors $edge $kind $factor
        }
    }
    close $sdc
    foreach edge {early late} {
        if {![dict exists $factors $edge cell] || ![dict exists $factors $edge net]
            || [dict get $factors $edge cell] != [dict get $factors $edge net]} {
            error "write_views: the constraints give no single $edge derate for cells and nets"
        }
        dict set derates $edge [dict get $factors $edge cell]
    }

    set lines {}
    set group {}
    set depth 0
    foreach line [split $text \n] {
        if {![llength $group] && ![regexp {^\s*timing\(\) \{} $line]} {
            lappend lines $line
            continue
        }
        lappend group $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} {
            lappend lines [derate_group [join $group \n] $derates]
            set group {}
        }
    }
    set text [join $lines \n]

    # Leakage of the whole block, memories included, in the model's pW
    with_output_to_variable power { report_power -format json -digits 4 }
    if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $power -> leakage]} {
        error "write_views: no total leakage in the power report"
    }
    set leakage [format %.0f [expr {$leakage * 1e12}]]

    set die [$block getDieArea]
    set microns [$block getDbUnitsPerMicron]
    set width  [expr {[$die dx] / double($microns)}]
    set height [expr {[$die dy] / double($microns)}]
    set area   [format %.3f [expr {$width * $height}]]

    # Clock at each reference register, early and late
    set reference {}
    foreach clock {core_clk ring_clk} {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable arrival { report_arrival -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
            error "write_views: no arrival of $clock at [get_full_name $pin]"
        }
        lappend reference "$clock $early ns early and $late ns late at [get_full_name $pin]"
    }

    # The model's own area is the cells' area and it gives no leakage. The
    # chip is given the die and the leakage of this corner instead.
    set note [join [list \
        "    /* Area: the die, $width x $height um. Leakage: report_power of the final" \
        "       layout at this corner, memories included. Arcs hold the block's" \
        "       on-chip variation and no clock uncertainty. Port budgets count" \
        "       from the clock at a register inside the block, which arrives" \
        "       this long after the clock pin:" \
        {*}[lmap line $reference { string cat "         " $line }] \
        "    */" \
        "    area : $area;" \
        "    cell_leakage_power : $leakage;"] \n]
    set at [string first "\n    area : " $text]
    set end [string first \n $text [expr {$at + 1}]]
    if {$at < 0 || ![regexp {^\n    area : [0-9.]+;$} [string range $text $at [expr {$end - 1}]]]} {
        error "write_views: no area in $model"
    }
    set text [string replace $text [expr {$at + 1}] [expr {$end - 1}] $note]

    set file [open $model w]
    puts -nonewline $file $text
    close $file
}
