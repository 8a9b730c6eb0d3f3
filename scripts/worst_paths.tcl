#==============================================================================
# worst_paths.tcl  worst setup or hold paths of one mode and corner
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(PATHS_CORNER)
set check    $::env(PATHS_CHECK)
set count    $::env(PATHS_COUNT)
set mode     $::env(SIGNOFF_MODE)

set libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $libs $corner]} {
    error "worst_paths: unknown corner $corner"
}
if {$check ni {setup hold recovery removal}} {
    error "worst_paths: unknown check $check"
}
lassign [dict get $libs $corner] cells sram_corner

source [file join [file dirname [info script]] path_table.tcl]

#------------------------------------------------------------------------------
# Layout, parasitics and constraints
#------------------------------------------------------------------------------

set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_liberty $platform/lib/$cells.lib
foreach sram $srams {
    read_liberty $::env(PSYNC_SRAM_VIEWS)/${sram}_$sram_corner.lib
}

# A database of the flow, or the DEF that a sign-off run timed
set layout $::env(PATHS_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $platform/lef/$sram.lef
    }
    read_def $layout
} else {
    read_db $layout
}

# The port budgets count from the clock arrivals on the extracted wires, so
# the parasitics are read before the constraints. They are read again after
# them, since a load that the constraints set is timed wrongly until then.
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation

read_spef $::env(PATHS_SPEF)

#------------------------------------------------------------------------------
# Worst path to each endpoint
#------------------------------------------------------------------------------

# Recovery and removal checks stand in a path group of their own.
set late [expr {$check in {setup recovery}}]
set side [expr {$late ? "max" : "min"}]
set path_options [list -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {$check in {recovery removal}} {
    lappend path_options -path_group asynchronous
}

# A later search frees the path ends of an earlier one, so the report comes
# first.
sta::redirect_string_begin
report_checks {*}$path_options -digits 6
set report [sta::redirect_string_end]
set ends [find_timing_paths {*}$path_options]

# The report holds the same paths, though not always in the same order when
# slacks tie, so each is found by its start and end. Its labelled lines give
# the clock side of each.
set blocks [lrange [split [regsub -all {\nStartpoint: } "\n$report" "\x01"] "\x01"] 1 end]
if {[llength $blocks] != [llength $ends]} {
    error "worst_paths: [llength $ends] paths found and [llength $blocks] reported"
}
set reported [dict create]
foreach block $blocks {
    regexp {^(\S+)} $block line starting
    regexp {Endpoint: (\S+)} $block line ending
    dict lappend reported [list $starting $ending] $block
}

proc labelled {text label column} {
    set number {-?[0-9]+\.[0-9]+}
    set pattern [format {(?n)^\s*(%s)\s+(%s)\s+[\^v]?\s*%s\s*$} $number $number $label]
    if {![regexp $pattern $text line delay time]} {
        return 0.0
    }
    expr {$column eq "delay" ? $delay : $time}
}

# Instance, or port, that the report names for a pin
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

#------------------------------------------------------------------------------
# Where the delay goes
#------------------------------------------------------------------------------

set roles [dict get {setup {setup {output setup}} hold {hold {output hold}} recovery recovery removal removal} $check]

set rows {}
foreach end $ends {
    if {[$end check_role] ni $roles} continue

    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    # A bound to an inner pin is reported under the pin's name.
    set found {}
    foreach ending [list [owner $end_pin] [get_full_name $end_pin]] {
        set key [list [owner $start_pin] $ending]
        if {[dict exists $reported $key]} {
            lappend found {*}[dict get $reported $key]
        }
    }
    if {$check in {setup hold}} {
        set found [lsearch -all -inline -not -regexp $found {\((recovery|removal) check}]
    } else {
        set found [lsearch -all -inline -regexp $found "\\($check check"]
    }

    # Paths from one start to one end in two groups differ in slack.
    if {[llength $found] > 1} {
        set slack [get_property $end slack]
        set found [lmap block $found {
            if {![regexp {(-?[0-9.]+)\s+slack} $block - shown] || abs($shown - $slack) > 0.0005} continue
            set block
        }]
        set found [lrange $found 0 0]
    }
    if {[llength $found] != 1} {
        error "worst_paths: [llength $found] reported paths match the path to [get_full_name $end_pin]"
    }
    set block [lindex $found 0]

    set halves [regexp -inline -all {(?s).*?data (?:arrival|required) time} $block]
    if {[llength $halves] < 2} {
        error "worst_paths: no arrival and required time for the path to [get_full_name $end_pin]"
    }
    lassign $halves launch capture

    set launch_edge    [labelled $launch {clock \S+ \((?:rise|fall) edge\)} time]
    set launch_latency [labelled $launch {clock network delay \(\w+\)} delay]
    set input_delay    [labelled $launch {input external delay} delay]

    # An input delay from a register's clock pin starts at that register's
    # clock arrival, which a path under a delay bound prints without a
    # latency line of its own.
    if {[regexp {input external delay} $launch]} {
        set input_time [labelled $launch {input external delay} time]
        set launch_latency [expr {$input_time - $input_delay - $launch_edge}]
    }

    # A path delay bound stands in place of the capture edge.
    set capture_edge [labelled $capture {clock \S+ \((?:rise|fall) edge\)} time]
    if {![regexp {clock \S+ \((?:rise|fall) edge\)} $capture]} {
        set capture_edge [labelled $capture {(?:max|min)_delay} delay]
    }
    set capture_latency [labelled $capture {clock network delay \(\w+\)} delay]
    set pessimism       [labelled $capture {clock reconvergence pessimism} delay]
    set uncertainty     [labelled $capture {clock uncertainty} delay]
    set library         [labelled $capture {library \w+ time} delay]
    set output_delay    [expr {-[labelled $capture {output external delay} delay]}]
    if {$late} {
        set uncertainty [expr {-$uncertainty}]
        set library     [expr {-$library}]
    }

    # Each step of the data path into an input pin or an output port is a
    # wire, each other step a cell.
    set wire     0.0
    set depth    0
    set previous ""
    foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set sink    [expr {[$pin is_top_level_port] ? "output" : "input"}]
        if {$previous ne ""} {
            if {[get_property $pin direction] eq $sink} {
                set wire [expr {$wire + $arrival - $previous}]
            } else {
                incr depth
            }
        }
        set previous $arrival
    }
    set data  [expr {$previous - $launch_edge - $launch_latency - $input_delay}]
    set cell  [expr {$data - $wire}]
    set skew  [expr {$capture_latency + $pessimism - $launch_latency}]
    set ports [expr {$input_delay + $output_delay}]
    set slack [get_property $end slack]

    # The parts must add up to the reported slack.
    if {$late} {
        set total [expr {$capture_edge - $launch_edge + $skew - $uncertainty - $library - $data - $ports}]
    } else {
        set total [expr {$data + $ports - $skew - $uncertainty - $library}]
    }
    if {abs($total - $slack) > 0.0005} {
        error [format "worst_paths: the parts of the path to %s add up to %.4f ns, its slack is %.4f ns" \
                   [get_full_name $end_pin] $total $slack]
    }

    lappend rows [list $mode $slack $depth $cell $wire $skew $uncertainty $library $ports \
                      [get_full_name $start_pin] [get_full_name $end_pin]]
}
# The constraints set no hold requirement from the reset pins, which drive
# the flops directly in scan_mode, so a mode may have no removal check.
if {![llength $rows] && $check ne "removal"} {
    error "worst_paths: no $check path in mode $mode"
}

#------------------------------------------------------------------------------
# Table and rows, worst first
#------------------------------------------------------------------------------

set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]

if {[llength $rows]} {
    puts "$check, mode $mode, $corner corner ($cells), parasitics [file tail $::env(PATHS_SPEF)]"
    puts [path_table $rows]
} else {
    puts "$check, mode $mode, $corner corner: no removal check is constrained"
}

if {[info exists ::env(PATHS_ROWS)]} {
    write_path_rows $::env(PATHS_ROWS) $rows
}
