#==============================================================================
# judge_modes.tcl  stage slack of every mode against its margins
#==============================================================================

lassign $argv stage margins_file rows_dir
if {$rows_dir eq ""} {
    puts stderr "usage: judge_modes.tcl STAGE MARGINS ROWS_DIR"
    exit 2
}

source $margins_file
set modes {func shift capture}

# Margin of each check, mode and corner at this stage
set margins [dict create]
foreach {name check corner func shift capture} $::mode_margins {
    if {$name ne $stage} continue
    foreach mode $modes value [list $func $shift $capture] {
        dict set margins $check,$mode,$corner $value
    }
}
if {![dict size $margins]} {
    puts "FAIL  no margins for stage $stage in $margins_file"
    exit 1
}

# Rows of the timing sessions, one file a mode and corner
set found [dict create]
set files [glob -nocomplain -directory $rows_dir *.tsv]
foreach mode $modes {
    foreach corner {slow fast} {
        if {[file join $rows_dir ${mode}_$corner.tsv] ni $files} {
            puts "FAIL  no timing of mode $mode at the $corner corner in $rows_dir"
            set failed 1
        }
    }
}
foreach path $files {
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
            puts "FAIL  unreadable row in $path: $line"
            set failed 1
            continue
        }
        lassign $fields check mode corner slack endpoint
        dict set found $check,$mode,$corner [list $slack $endpoint]
    }
    close $file
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts [format "%-6s %-9s %-8s %-5s %9s %9s  %s" stage check mode corner slack margin endpoint]
set keys [lsort -unique [concat [dict keys $margins] [dict keys $found]]]
foreach key $keys {
    lassign [split $key ,] check mode corner
    set margin [expr {[dict exists $margins $key] ? [dict get $margins $key] : "-"}]
    if {[dict exists $found $key]} {
        lassign [dict get $found $key] slack endpoint
    } else {
        lassign {"" ""} slack endpoint
    }
    if {$margin eq "none"} {
        if {$slack ne ""} {
            puts "FAIL  $check in mode $mode at $corner is constrained, where none is expected"
            set failed 1
        }
        continue
    }
    if {$slack eq ""} {
        if {$margin ne "-"} {
            puts "FAIL  no $check path in mode $mode at the $corner corner"
            set failed 1
        }
        continue
    }
    set verdict ""
    if {$margin ne "-" && $slack < $margin} {
        set verdict "  FAIL"
        set failed 1
    }
    puts [format "%-6s %-9s %-8s %-5s %9.3f %9s  %s%s" $stage $check $mode $corner $slack $margin $endpoint $verdict]
}

if {[info exists failed]} {
    puts "MODES FAIL  $stage"
    exit 1
}
puts "MODES PASS  $stage"
