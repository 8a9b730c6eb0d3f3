#==============================================================================
# grt_post.tcl  port buffers, antennas and the overflow gate
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Congestion markers of the earlier routes are cleared, so that any left at
# the end of this script belong to its own routes.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# Timing repair takes out port buffers that do not pay for themselves, and
# sign-off wants a buffer between every switching port and the logic. A port
# whose first cell stands far from its pin also shows the chip the whole
# wire as pin capacitance, which a timing model holds only as a lumped load.
# Such ports get a buffer at the pin, kept from later repairs.
set pin_reach 50.0
global_route -start_incremental

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    if {[$bterm getName] in {core_clk ring_clk}} continue

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set bare 0
    set nearest 1e9
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} continue
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            set bare 1
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x / double($dbu) - [lindex $location 0]) + abs($y / double($dbu) - [lindex $location 1])}]
        set nearest [expr {min($nearest, $distance)}]
    }
    if {!$bare && $nearest <= $pin_reach} continue

    set name [$bterm getName]
    set base [string map {[ _ ] ""} $name]_port
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
            -buffer_name $base -net_name $base
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name] -location $location \
            -buffer_name $base -net_name $base
    }
    set_dont_touch [get_cells $base]
    puts [format "grt_post: buffer added at port %s, first cell %.0f um away" $name $nearest]
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# A margin of 30 % below the allowed ratios leaves room for the detailed
# routes, which run longer than the global ones.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

#------------------------------------------------------------------------------
# Overflow
#------------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
    error "grt_post: global routing ends with [$markers getMarkerCount] congested gcell edges"
}
puts "grt_post: global routing ends without overflow"
