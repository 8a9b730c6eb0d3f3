#==============================================================================
# scan_cut.tcl  scan chain 3 cut in the middle of a stage database
#==============================================================================

read_db $::env(EDIT_ODB)
set block [ord::get_db_block]

# The flop whose scan data pin a net reaches, past buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set flop [next_flop [$output getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

# Walk 400 flops down the chain from scan_in[3]
set flop [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
for {set count 1} {$count < 400 && $flop ne ""} {incr count} {
    set flop [next_flop [[$flop findITerm Q] getNet]]
}
if {$flop eq ""} {
    error "scan_cut: chain 3 ends before its 400th flop"
}

# Its scan data pin is tied low, as if the stitch had been lost
set low [odb::dbNet_create $block scan_cut_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $low
puts "scan_cut: [$flop getName] has its scan data pin tied low"

# The old file is deleted first, so that a linked copy is replaced and the
# file that it points to is left alone.
file delete $::env(EDIT_ODB)
write_db $::env(EDIT_ODB)
