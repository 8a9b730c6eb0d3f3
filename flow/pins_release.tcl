#==============================================================================
# pins_release.tcl  signal pins at the release 1.0 abstract's places
#==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set table [file join [file dirname [file normalize [info script]]] pins_release.tsv]

# The pin placer orders pins within their regions by the cells they reach,
# so any change of the netlist moves them. The chip's top is built against
# release 1.0's abstract, so every signal pin goes back to its shape there.
set placed {}
set file [open $table]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins_release: no port $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins_release: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict set placed $name 1
}
close $file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        error "pins_release: port [$bterm getName] is not in the release table"
    }
}
puts "pins_release: [dict size $placed] signal pins at the release 1.0 places"
