#==============================================================================
# break_views.tcl  a view with one port's arcs or pin taken out
#==============================================================================

lassign $argv defect port file

set channel [open $file]
set lines [split [read $channel] \n]
close $channel

set kept {}
switch $defect {
    arc {
        # Every timing group inside the port's pin group of a Liberty model
        set in_pin 0
        set depth 0
        set dropping 0
        set dropped 0
        foreach line $lines {
            if {!$in_pin && [string match "*pin(\"$port\")*" $line]} {
                set in_pin 1
                set depth 0
            }
            if {$in_pin && !$dropping && [regexp {^\s*timing\(\) \{} $line]} {
                set dropping 1
                set group_depth $depth
                incr dropped
            }
            if {$in_pin} {
                incr depth [regexp -all {\{} $line]
                incr depth -[regexp -all {\}} $line]
            }
            if {!$dropping} {
                lappend kept $line
            }
            if {$dropping && $depth == $group_depth} {
                set dropping 0
            }
            if {$in_pin && $depth == 0} {
                set in_pin 0
            }
        }
    }
    pin {
        # The port's pin in a LEF abstract
        set dropping 0
        set dropped 0
        foreach line $lines {
            if {[regexp "^\\s*PIN [string map {[ \\\\[ ] \\\\]} $port]\\s*$" $line]} {
                set dropping 1
                incr dropped
            }
            if {!$dropping} {
                lappend kept $line
            }
            if {$dropping && [regexp "^\\s*END [string map {[ \\\\[ ] \\\\]} $port]\\s*$" $line]} {
                set dropping 0
            }
        }
    }
    default {
        error "break_views: unknown defect $defect"
    }
}

if {!$dropped} {
    error "break_views: no $defect of $port in $file"
}
set channel [open $file w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "break_views: $port taken out of $file ($dropped groups)"
