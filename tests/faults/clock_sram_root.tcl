#==============================================================================
# clock_sram_root.tcl  one SRAM of a stage database clocked from the root
#==============================================================================

read_db $::env(EDIT_ODB)
set block [ord::get_db_block]

# Bank 3 leaves its leaf net for the net of the core_clk port
set sram [$block findInst u_pairs.u_bank3.u_macro]
if {$sram eq "NULL"} {
    error "clock_sram_root: no instance u_pairs.u_bank3.u_macro"
}
set root [[$block findBTerm core_clk] getNet]
set clock_pin [$sram findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $root
puts "clock_sram_root: [$sram getName] clocked from [$root getName]"

# The old file is deleted first, so that a linked copy is replaced and the
# file that it points to is left alone.
file delete $::env(EDIT_ODB)
write_db $::env(EDIT_ODB)
