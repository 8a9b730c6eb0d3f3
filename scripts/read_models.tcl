#==============================================================================
# read_models.tcl  timing models as the static timer reads them
#==============================================================================

set report [open $::env(MODELS_REPORT) w]
foreach file $::env(MODELS) {
    set before [get_libs -quiet *]
    read_liberty $file
    set library [lindex [lmap lib [get_libs -quiet *] { if {$lib in $before} continue; set lib }] 0]
    set cell [get_lib_cells -quiet [get_name $library]/psync]
    if {$cell eq ""} {
        puts $report "model [file tail $file] none"
        continue
    }

    # Bus pins stand beside their bits, so only the bits are counted.
    set bits 0
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
            incr bits
        }
    }
    puts $report "model [file tail $file] [get_name $library] $bits"
}
close $report
