#==============================================================================
# write_spares.tcl  spare cell list of a layout
#==============================================================================

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The input port that clocks a pin, through the clock tree
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+?)_\d+$} [$inst getName] -> group kind]} continue
    if {[string match tie* $kind]} continue
    set clock [$inst findITerm CLK]
    set domain [expr {$clock eq "NULL" ? "-" : [clock_port $clock]}]
    if {$domain eq ""} {
        error "write_spares: [$inst getName] has no clock from a port"
    }
    lassign [$inst getLocation] x y
    lappend rows [list $group [$inst getName] [[$inst getMaster] getName] $domain \
                      [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
}
if {![llength $rows]} {
    error "write_spares: no spare cells in $::env(SPARES_ODB)"
}

set file [open $::env(SPARES_LIST) w]
puts $file "# psync spare cells, written by scripts/write_spares.tcl from the final layout"
puts $file "# place: lower left corner in um; domain: clock of a flop, - for a gate"
puts $file [join {instance kind domain x y} \t]
foreach row [lsort -integer -index 0 $rows] {
    puts $file [join [lrange $row 1 end] \t]
}
close $file
puts "write_spares: [llength $rows] spare cells in [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] groups"
