#==============================================================================
# psync.sdc  timing constraints for the func, shift and capture modes
#==============================================================================

source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "psync.sdc: unknown mode $mode"
}

# The flow leaves scan_en free so that shift paths get hold repair too.
set scan_en_free [expr {[info exists ::psync_scan_en_free] && $::psync_scan_en_free}]
set tree_built   [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

if {$mode eq "func"} {
    set core_period 9.708
} else {
    set core_period 40.0
}
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Test mode controls
#------------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: scan muxes and the reset bypass are off
    set_case_analysis 0 [get_ports scan_mode]
    if {!$scan_en_free} {
        # Functional mode: flops load their functional data
        set_case_analysis 0 [get_ports scan_en]
    }
} elseif {$mode eq "shift"} {
    # Shift mode: reset synchronizers bypassed, resets from the port
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: every flop loads its scan input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Capture mode: reset synchronizers bypassed, resets from the port
    set_case_analysis 1 [get_ports scan_mode]
    # Capture mode: flops load their functional data
    set_case_analysis 0 [get_ports scan_en]
}

#------------------------------------------------------------------------------
# Port electrical environment
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

#------------------------------------------------------------------------------
# Design rules
#------------------------------------------------------------------------------

set_max_capacitance 0.3 [current_design]

# The SRAM views state their read data load limit as 6.4e-14 in a library
# whose unit is 1 pF, so the timer reads it as zero. The kit's own figure,
# 0.064 pF, is set on the pins here.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

#------------------------------------------------------------------------------
# Port budgets in ns, input and output
#------------------------------------------------------------------------------

if {$mode eq "func"} {
    set samples   {3.9 4.4}
    set carriers  {4.9 4.9}
    set requests  {3.9 4.4}
    set estimates {3.9 4.4}
    set results   {4.9 4.9}
    set ring      {16.0 16.0}
    set scan      {4.9 4.9}
} else {
    set samples   {16.0 16.0}
    set carriers  {16.0 16.0}
    set requests  {16.0 16.0}
    set estimates {16.0 16.0}
    set results   {16.0 16.0}
    set ring      {16.0 16.0}
    set scan      {16.0 16.0}
}

#------------------------------------------------------------------------------
# core_clk interfaces
#------------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# Samples
set_input_delay  {*}$core -max [lindex $samples 0] [get_ports {smp_in_valid smp_in_data[*] smp_out_ready}]
set_input_delay  {*}$core -min 0.0                 [get_ports {smp_in_valid smp_in_data[*] smp_out_ready}]
set_output_delay {*}$core -max [lindex $samples 1] [get_ports {smp_in_ready smp_out_valid smp_out_data[*]}]
set_output_delay {*}$core -min 0.0                 [get_ports {smp_in_ready smp_out_valid smp_out_data[*]}]

# FFT carriers
set_input_delay  {*}$core -max [lindex $carriers 0] [get_ports {car_tvalid car_tdata[*] car_tlast car_tuser[*]}]
set_input_delay  {*}$core -min 0.0                  [get_ports {car_tvalid car_tdata[*] car_tlast car_tuser[*]}]
set_output_delay {*}$core -max [lindex $carriers 1] [get_ports car_tready]
set_output_delay {*}$core -min 0.0                  [get_ports car_tready]

# Requests
set_input_delay  {*}$core -max [lindex $requests 0] [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core -min 0.0                  [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max [lindex $requests 1] [get_ports req_ready]
set_output_delay {*}$core -min 0.0                  [get_ports req_ready]

# Estimates
set_input_delay  {*}$core -max [lindex $estimates 0] [get_ports est_tready]
set_input_delay  {*}$core -min 0.0                   [get_ports est_tready]
set_output_delay {*}$core -max [lindex $estimates 1] [get_ports {est_tvalid est_tdata[*] est_tlast}]
set_output_delay {*}$core -min 0.0                   [get_ports {est_tvalid est_tdata[*] est_tlast}]

# P1 results
set_output_delay {*}$core -max [lindex $results 1] [get_ports {p1_stb p1_data[*]}]
set_output_delay {*}$core -min 0.0                 [get_ports {p1_stb p1_data[*]}]

# Scan chains 0 to 6
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max [lindex $scan 0] [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -min 0.0              [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -max [lindex $scan 0] $core_scan_in
set_input_delay  {*}$core -min 0.0              $core_scan_in
set_output_delay {*}$core -max [lindex $scan 1] $core_scan_out
set_output_delay {*}$core -min 0.0              $core_scan_out

#------------------------------------------------------------------------------
# ring_clk interfaces
#------------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_clock -max [lindex $ring 0] [get_ports {ring_sdi ring_sen ring_upd}]
set_input_delay  {*}$ring_clock -min 0.0              [get_ports {ring_sdi ring_sen ring_upd}]
set_output_delay {*}$ring_clock -max [lindex $ring 1] [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0.0              [get_ports ring_sdo]

# Scan chain 7
set_input_delay  {*}$ring_clock -max [lindex $scan 0] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clock -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [lindex $scan 1] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0              [get_ports {scan_out[7]}]

# scan_en also reaches the ring flops while the flow leaves it free.
if {$scan_en_free} {
    set_input_delay {*}$ring_clock -max [lindex $scan 0] -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_clock -min 0.0              -add_delay [get_ports scan_en]
}

#------------------------------------------------------------------------------
# Clock domain crossings
#------------------------------------------------------------------------------

# The ring and core clocks are asynchronous. Configuration and status cross
# by a four-phase handshake, the request and acknowledge through two-flop
# synchronizers and the data held until acknowledged, so each crossing path
# is bounded to one core period instead of being timed between the clocks.
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

#------------------------------------------------------------------------------
# Asynchronous resets
#------------------------------------------------------------------------------

set reset_pins [get_ports {rst_n ring_rst_n}]

# Both resets are asserted asynchronously, so the ports carry a delay bound in
# place of a clocked budget. The bound replaces their setup and recovery
# checks in every mode.
set_max_delay 9.7 -ignore_clock_latency -from $reset_pins

if {$mode eq "func"} {
    # The zero input delays only name each reset's clock.
    set_input_delay -clock core_clk 0.0 [get_ports rst_n]
    set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

    # Each release passes a two-flop synchronizer of its own domain, so there
    # is no hold requirement from the pins.
    set_false_path -hold -from $reset_pins
} else {
    # In scan_mode the pins drive the flops directly. The tester moves them
    # only while both clocks stand still, at least 10 ns after the last
    # rising edge and 10 ns before the next. Removal is timed for an edge at
    # the mean clock arrival, earlier than the tester's, and on each clock.
    # The bound then counts from that arrival, which covers recovery.
    foreach clock {core_clk ring_clk} {
        set_input_delay {*}[at_mean_arrival $clock] 0.0 -add_delay $reset_pins
    }
}
