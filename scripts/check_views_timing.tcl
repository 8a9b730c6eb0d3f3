#==============================================================================
# check_views_timing.tcl  port timing of the block or of its model
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set side     $::env(VIEWS_SIDE)
set corner   $::env(VIEWS_CORNER)
set report   $::env(VIEWS_REPORT)
if {$side ni {block model}} {
    error "check_views: unknown side $side"
}

set libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells sram_corner

set ::SIGNOFF_MODE func

#------------------------------------------------------------------------------
# Block: the final layout with its extraction
#------------------------------------------------------------------------------

if {$side eq "block"} {
    read_liberty $platform/lib/$cells.lib
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
        read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_$sram_corner.lib
    }
    read_db   $::env(VIEWS_ODB)
    read_spef $::env(VIEWS_SPEF)

    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
}

#------------------------------------------------------------------------------
# Model: the block's abstract and Liberty, placed in an empty top
#------------------------------------------------------------------------------

# The top's ports are wired straight to the block's pins.
if {$side eq "model"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(VIEWS_LEF)
    read_liberty $platform/lib/$cells.lib
    read_liberty $::env(VIEWS_LIB)

    set master [[ord::get_db] findMaster psync]
    if {$master eq "NULL"} {
        error "check_views: the abstract holds no macro psync"
    }

    # Buses from the pin names of the abstract
    set widths {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
            dict set directions $base [$mterm getIoType]
            if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
                dict set widths $base [expr {$bit + 1}]
            }
        } else {
            dict set directions $name [$mterm getIoType]
            dict set widths $name 0
        }
    }

    set top_file $::env(VIEWS_WORK)/psync_top.v
    set top [open $top_file w]
    puts $top "module psync_top ("
    puts $top "    [join [lsort [dict keys $widths]] ",\n    "]"
    puts $top ");"
    foreach name [lsort [dict keys $widths]] {
        set width [dict get $widths $name]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $top "  [string tolower [dict get $directions $name]] $range$name;"
    }
    puts $top "  psync u_psync ("
    puts $top "    [join [lmap name [lsort [dict keys $widths]] { string cat . $name ( $name ) }] ",\n    "]"
    puts $top "  );"
    puts $top "endmodule"
    close $top

    read_verilog $top_file
    link_design psync_top

    # Outline 20 um round the block, which is placed fixed in its middle
    set margin 20.0
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set block_width  [expr {[$master getWidth]  / double($dbu)}]
    set block_height [expr {[$master getHeight] / double($dbu)}]
    initialize_floorplan -die_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$block_width + $margin}] [expr {$block_height + $margin}]] \
        -site CoreSite
    set block [ord::get_db_block]
    set instance [$block findInst u_psync]
    $instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
    $instance setPlacementStatus FIRM
    puts "check_views: psync placed at $margin $margin um in a top of\
          [expr {$block_width + 2 * $margin}] x [expr {$block_height + 2 * $margin}] um"

    # The top's clocks are propagated, so they reach the block's clock pins
    # through the port drivers alone, as in the block's own timing. The model
    # already holds the block's on-chip variation, so its arcs are not
    # derated a second time, while the port drivers are.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_timing_derate -early -cell_delay 1.0 [get_cells u_psync]
    set_timing_derate -late  -cell_delay 1.0 [get_cells u_psync]
}

#------------------------------------------------------------------------------
# Every port: worst setup and hold path
#------------------------------------------------------------------------------

set output [open $report w]

# Clock at each reference register of the port budgets, early and late
if {$side eq "block"} {
    foreach clock {core_clk ring_clk} {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable arrival { report_arrival -digits 6 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
            error "check_views: no arrival of $clock at [get_full_name $pin]"
        }
        puts $output "reference $clock $early $late"
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        puts $output "clock $name"
        continue
    }
    set direction [get_property $port direction]
    foreach check {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach end $ends {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts $output "port $name $direction $check none"
            continue
        }

        # Setup or hold at an input, clock to output at an output
        if {$direction eq "input"} {
            set clock [$worst startpoint_clock]
            set figure [$worst margin]
        } else {
            set clock [$worst endpoint_clock]
            set figure [$worst data_arrival_time]
        }
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]

        # Slack that clock reconvergence pessimism gave back, which moves the
        # required time up for setup and down for hold
        set credit [expr {($check eq "max" ? 1 : -1) * [$worst crpr]}]

        # Arrival at an input pin, behind the driving cell
        set arrival [expr {$direction eq "input" ? [[lindex [$worst points] 0] arrival] : 0.0}]

        puts $output [format "port %s %s %s %s %.4f %.4f %.4f %.4f" $name $direction $check $clock \
            [expr {[$worst slack] * 1e9}] [expr {$figure * 1e9}] [expr {$credit * 1e9}] [expr {$arrival * 1e9}]]
    }
}
close $output
puts "check_views: $side timing at the $corner corner in $report"
