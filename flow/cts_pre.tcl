#==============================================================================
# cts_pre.tcl  SRAM clock pins off the tree, then the trunk
#==============================================================================

# The tree builder would balance the SRAMs as sinks of a tree of their own.
# Their clock pins are taken off the clock here and hung on the register tree
# once it is built, a little ahead of the registers (cts_post.tcl).
set ::psync_sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isClocked]} continue
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        if {"core_clk" ni $ports} continue
        lappend ::psync_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}

if {[llength $::psync_sram_clock_pins] != 8} {
    error "cts_pre: [llength $::psync_sram_clock_pins] SRAM clock pins on core_clk, 8 expected"
}
puts "cts_pre: [llength $::psync_sram_clock_pins] SRAM clock pins taken off core_clk"

source [file join [file dirname [info script]] cts_trunk.tcl]
