#==============================================================================
# save_picture.tcl  picture of a layout from its DEF
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

set view  $::env(PICTURE_VIEW)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# The die with a margin of 2%, so that the pins on its edge show whole
set margin [expr {0.02 * $width * $dbu}]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {-1 -1 1 1} {
    expr {($edge + $sign * $margin) / double($dbu)}
}]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc hide {args} {
    lmap control $args { list -display_option [list $control false] }
}

# The GUI saves no picture until the view has been fitted once.
gui::fit

#------------------------------------------------------------------------------
# Placed and routed overviews
#------------------------------------------------------------------------------

# 480 pixels across without the power grid, which keeps the file under
# 200 KB. A placed layout is shown by its cell density in 30 um squares,
# since single cells are too small to draw at this scale.
if {$view in {density wires}} {
    set pixels  480
    set options [concat {*}[hide Nets/Power Nets/Ground]]
    if {$view eq "density"} {
        gui::set_heatmap Placement GridX 30
        gui::set_heatmap Placement GridY 30
        lappend options -display_option {{Heat Maps/Placement Density} true}
    }
}

#------------------------------------------------------------------------------
# core_clk trunk and first branches
#------------------------------------------------------------------------------

# The trunk runs from the pin to the root and the tap (red), the first
# branches leave the root and the tap (yellow), and the nets one level
# further down show where the branches go (cyan). Cell density in faint
# 30 um squares stands for the layout under them.
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "save_picture: [$inst getName] drives no net"
}

if {$view eq "clock"} {
    set trunk_group  4
    set branch_group 1
    set next_group   2

    set trunk [lmap inst [$block getInsts] {
        if {![regexp {^core_clk_(trunk_[0-9]+|pad_[0-9]+|root|tap)$} [$inst getName]]} continue
        set inst
    }]
    foreach name {core_clk_root core_clk_tap core_clk_trunk_0} {
        if {[$block findInst $name] eq "NULL"} {
            error "save_picture: no trunk cell $name"
        }
    }

    gui::highlight_net [[[$block findBTerm core_clk] getNet] getName] $trunk_group
    foreach inst $trunk {
        gui::highlight_inst [$inst getName] $trunk_group
        set net [driven_net $inst]
        if {[$inst getName] ni {core_clk_root core_clk_tap}} {
            gui::highlight_net [$net getName] $trunk_group
            continue
        }
        gui::highlight_net [$net getName] $branch_group
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            gui::highlight_inst [$load getName] $branch_group
            if {![regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} continue
            gui::highlight_net [[driven_net $load] getName] $next_group
        }
    }

    foreach {name text} {core_clk_trunk_0 "trunk 0" core_clk_trunk_1 "trunk 1" core_clk_trunk_2 "trunk 2"
                         core_clk_root root core_clk_tap "tap and pads"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        gui::add_label [expr {[microns $x] + 25}] [microns $y] $text "left center" white 14
    }

    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    gui::add_label [expr {[microns [$pin_box xMax]] + 25}] [microns [$pin_box yCenter]] "core_clk pin" \
        "left center" white 14

    # Key in the empty southeast corner
    set key_x [expr {[microns [$die xMin]] + 0.72 * $width}]
    set key_y [expr {[microns [$die yMin]] + 0.22 * [microns [$die dy]]}]
    foreach {text color} {"trunk, root, tap and pads" red "first branches" yellow "next level" cyan} {
        gui::add_label $key_x $key_y $text "left center" $color 14
        set key_y [expr {$key_y - 60}]
    }

    gui::set_heatmap Placement GridX 30
    gui::set_heatmap Placement GridY 30
    gui::set_heatmap Placement Alpha 30
    gui::set_heatmap Placement ShowLegend 0
    set pixels  1200
    set options [concat {*}[hide Layers/* Nets/* Instances/StdCells/* Instances/Physical/* Blockages/*]]
    lappend options -display_option {{Heat Maps/Placement Density} true}
}

#------------------------------------------------------------------------------
# Global routing congestion
#------------------------------------------------------------------------------

# The DEF holds no global routes, so OpenROAD's global router routes the
# design again here with the flow's layers and capacities. Its map comes
# close to the flow's own routes but is not the same. Only gcells filled to
# 80% or more are drawn, and opaque: the gcells under the power straps read
# about 60% even where no signal passes, and the full map came to over a
# megabyte. The SRAMs show as full, since they block Metal1 to Metal4.
if {$view eq "congestion"} {
    source $::env(PICTURE_ROUTING)
    global_route -allow_congestion
    gui::set_heatmap Routing Direction All
    gui::set_heatmap Routing DisplayMin 80
    gui::set_heatmap Routing Alpha 255
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    set pixels  1200
    set options [concat {*}[hide Layers/* Nets/* Instances/StdCells/* Instances/Physical/* Blockages/* \
                                Misc/Instances/*]]
    lappend options -display_option {{Heat Maps/Routing Congestion} true}
}

#------------------------------------------------------------------------------
# Cells and nets that an ECO changed
#------------------------------------------------------------------------------

# From the ECO's change log: added cells in yellow and the nets routed again
# in red, over the cell density. The zoomed view frames the added cells that
# stand together, 60 um around them.
if {$view in {eco eco_zoom}} {
    set added {}
    set rerouted {}
    set changes [open $::env(PICTURE_CHANGES)]
    while {[gets $changes line] >= 0} {
        if {[regexp {^(?:instance added|spare used) +(\S+)} $line -> name]} {
            lappend added $name
        } elseif {[regexp {^net rerouted +(\S+)} $line -> name]} {
            lappend rerouted $name
        }
    }
    close $changes
    if {![llength $added]} {
        error "save_picture: no added cell in $::env(PICTURE_CHANGES)"
    }
    foreach name $rerouted {
        if {[$block findNet $name] eq "NULL"} {
            error "save_picture: no net $name"
        }
        gui::highlight_net $name 4
    }
    foreach name $added {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "save_picture: no cell $name"
        }
        gui::highlight_inst $name 1
    }
    gui::set_heatmap Placement GridX 30
    gui::set_heatmap Placement GridY 30
    gui::set_heatmap Placement Alpha 30
    gui::set_heatmap Placement ShowLegend 0
    set options [concat {*}[hide Layers/* Nets/* Instances/StdCells/* Instances/Physical/* Blockages/*]]
    lappend options -display_option {{Heat Maps/Placement Density} true}
    set pixels 800
    lassign [[$block findInst [lindex $added 0]] getLocation] x0 y0
    if {$view eq "eco_zoom"} {
        set box {}
        foreach name $added {
            lassign [[$block findInst $name] getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) > 100 * $dbu} continue
            lappend box $x $y
        }
        set xs [lmap {x y} $box { set x }]
        set ys [lmap {x y} $box { set y }]
        set area [list [expr {[microns [tcl::mathfunc::min {*}$xs]] - 60}] \
                       [expr {[microns [tcl::mathfunc::min {*}$ys]] - 60}] \
                       [expr {[microns [tcl::mathfunc::max {*}$xs]] + 60}] \
                       [expr {[microns [tcl::mathfunc::max {*}$ys]] + 60}]]
        set width [expr {[lindex $area 2] - [lindex $area 0]}]
        set pixels 500
        set options [concat {*}[hide Layers/* Nets/* Instances/Physical/* Blockages/*]]
    } else {
        # The ECO's cells carry its number in their prefix, and spare cells
        # mark a metal-only change.
        if {[regexp {^eco([0-9]+)_} [lindex $added 0] -> number]} {
            set label "ECO $number"
        } elseif {[string match spare_* [lindex $added 0]]} {
            set label "metal-only ECO"
        } else {
            error "save_picture: no ECO number in the name of [lindex $added 0]"
        }
        gui::add_label [expr {[microns $x0] + 40}] [microns $y0] $label "left center" white 14
    }
}

#------------------------------------------------------------------------------
# Spare cells and reset trees
#------------------------------------------------------------------------------

# Spare gates in yellow, spare flops on core_clk in cyan and on ring_clk in
# magenta, the reset trees' buffers in red, over the cell density.
if {$view eq "spares"} {
    set counts [dict create gate 0 core 0 ring 0 reset 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_[0-9]+_(core|ring)_flop_} $name -> domain]} {
            gui::highlight_inst $name [expr {$domain eq "core" ? 2 : 5}]
            dict incr counts $domain
        } elseif {[regexp {^spare_[0-9]+_} $name] && ![regexp {_tie(lo|hi)_} $name]} {
            gui::highlight_inst $name 1
            dict incr counts gate
        } elseif {[regexp {^(core|ring)_reset(_[0-9]+)*$|^(ring_)?rst_n_trunk[0-9]+$} $name]} {
            gui::highlight_inst $name 4
            dict incr counts reset
        }
    }
    dict for {kind count} $counts {
        if {!$count} {
            error "save_picture: no $kind cell to mark"
        }
    }
    set key_x [expr {[microns [$die xMin]] + 0.72 * $width}]
    set key_y [expr {[microns [$die yMin]] + 0.22 * [microns [$die dy]]}]
    foreach {text color} {"spare gates" yellow "spare flops, core_clk" cyan "spare flops, ring_clk" magenta
                          "reset tree buffers" red} {
        gui::add_label $key_x $key_y $text "left center" $color 14
        set key_y [expr {$key_y - 60}]
    }
    gui::set_heatmap Placement GridX 30
    gui::set_heatmap Placement GridY 30
    gui::set_heatmap Placement Alpha 30
    gui::set_heatmap Placement ShowLegend 0
    set pixels  900
    set options [concat {*}[hide Layers/* Nets/* Instances/StdCells/* Instances/Physical/* Blockages/*]]
    lappend options -display_option {{Heat Maps/Placement Density} true}
}

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------

# The trunk in red, every clock gate in yellow and the nets behind the gates
# in cyan, over the cell density.
if {$view eq "gates"} {
    gui::highlight_net [[[$block findBTerm core_clk] getNet] getName] 4
    foreach inst [$block getInsts] {
        if {[regexp {^core_clk_(trunk_[0-9]+|root|tap)$} [$inst getName]]} {
            gui::highlight_inst [$inst getName] 4
            gui::highlight_net [[driven_net $inst] getName] 4
        }
    }
    set gates 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        gui::highlight_inst [$inst getName] 1
        set net [driven_net $inst]
        gui::highlight_net [$net getName] 2
        # The branch behind the gate, one buffer level down
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                gui::highlight_net [[driven_net $load] getName] 2
            }
        }
        incr gates
    }
    if {!$gates} {
        error "save_picture: no clock gate to mark"
    }
    set key_x [expr {[microns [$die xMin]] + 0.72 * $width}]
    set key_y [expr {[microns [$die yMin]] + 0.22 * [microns [$die dy]]}]
    foreach {text color} {"trunk, root and tap" red "$gates clock gates" yellow "gated branches" cyan} {
        gui::add_label $key_x $key_y [subst $text] "left center" $color 14
        set key_y [expr {$key_y - 60}]
    }
    gui::set_heatmap Placement GridX 30
    gui::set_heatmap Placement GridY 30
    gui::set_heatmap Placement Alpha 30
    gui::set_heatmap Placement ShowLegend 0
    set pixels  1200
    set options [concat {*}[hide Layers/* Nets/* Instances/StdCells/* Instances/Physical/* Blockages/*]]
    lappend options -display_option {{Heat Maps/Placement Density} true}
}

if {![info exists pixels]} {
    error "save_picture: unknown view $view"
}
save_image -area $area -resolution [expr {$width / $pixels}] {*}$options $::env(PICTURE_PNG)
