#==============================================================================
# path_table.tcl  aligned table of worst path rows
#==============================================================================

# Row: mode slack depth cell wire skew uncertainty library ports start end

proc path_table {rows} {
    set mode_width  [tcl::mathfunc::max 7 {*}[lmap row $rows { string length [lindex $row 0] }]]
    set start_width [tcl::mathfunc::max 10 {*}[lmap row $rows { string length [lindex $row 9] }]]
    set layout "%-${mode_width}s %7s %5s %7s %7s %7s %7s %7s %7s  %-${start_width}s  %s"
    set lines [list [format $layout mode slack depth cell wire skew uncert library ports startpoint endpoint]]
    foreach row $rows {
        lassign $row mode slack depth cell wire skew uncertainty library ports start end
        lassign [lmap value [list $slack $cell $wire $skew $uncertainty $library $ports] { format %.3f [expr {$value + 0.0}] }] \
            slack cell wire skew uncertainty library ports
        lappend lines [format $layout $mode $slack $depth $cell $wire $skew $uncertainty $library $ports $start $end]
    }
    join $lines \n
}

proc write_path_rows {file rows} {
    set channel [open $file w]
    foreach row $rows {
        lassign $row mode slack depth
        set times [lmap value [lrange $row 3 8] { format %.6f $value }]
        puts $channel [join [list $mode [format %.6f $slack] $depth {*}$times {*}[lrange $row 9 10]] \t]
    }
    close $channel
}

proc read_path_rows {file} {
    set channel [open $file]
    set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
    close $channel
    foreach row $rows {
        if {[llength $row] != 11 || ![string is double -strict [lindex $row 1]]} {
            error "path_table: unreadable row in $file: [join $row { }]"
        }
    }
    return $rows
}

#------------------------------------------------------------------------------
# tclsh path_table.tcl COUNT ROWS_FILE...
#------------------------------------------------------------------------------

# The worst COUNT paths of all the files, as one table. A path found in
# several modes stands once, with every mode that gives it the same slack.
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    set files [lassign $::argv count]
    if {![string is integer -strict $count] || ![llength $files]} {
        error "path_table: tclsh path_table.tcl COUNT ROWS_FILE..."
    }
    set rows {}
    foreach file $files {
        lappend rows {*}[read_path_rows $file]
    }
    if {![llength $rows]} {
        error "path_table: no rows in $files"
    }

    set paths [dict create]
    foreach row [lsort -real -index 1 $rows] {
        set key [lrange $row 9 10]
        if {![dict exists $paths $key]} {
            dict set paths $key $row
        } elseif {abs([lindex [dict get $paths $key] 1] - [lindex $row 1]) < 0.0005} {
            set kept [dict get $paths $key]
            dict set paths $key [lreplace $kept 0 0 "[lindex $kept 0],[lindex $row 0]"]
        }
    }
    puts [path_table [lrange [dict values $paths] 0 [expr {$count - 1}]]]
}
