#==============================================================================
# reset_tree_break.tcl  a reset tree copy with one part off plan
#==============================================================================

read_db $::env(GOOD_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set defect $::env(BREAK)

proc tree_buffer {inst} {
    regexp {^core_reset(_[0-9]+)*$} [$inst getName]
}

switch $defect {
    level - chain {
        # The first interpolator register that the core reset tree clears,
        # behind one or four more buffers in series
        set chains [dict get {level 1 chain 4} $defect]
        set flop ""
        foreach inst [$block getInsts] {
            set reset [$inst findITerm RESET_B]
            if {[string match u_interp.* [$inst getName]] && $reset ne "NULL" && [$reset getNet] ne "NULL"
                && [string match core_reset* [[$reset getNet] getName]]} {
                set flop $inst
                break
            }
        }
        if {$flop eq ""} {
            error "reset_tree_break: no interpolator register on the core reset tree"
        }
        set pin    [$flop findITerm RESET_B]
        set feed   [$pin getNet]
        set master [[ord::get_db] findMaster sg13g2_buf_1]
        $feed setDoNotTouch 0
        for {set index 0} {$index < $chains} {incr index} {
            set buffer [odb::dbInst_create $block $master reset_break_$index]
            set net    [odb::dbNet_create $block reset_break_$index]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}[$flop getLocation]
            $buffer setPlacementStatus PLACED
            set feed $net
        }
        $pin disconnect
        $pin connect $feed
        puts "reset_tree_break: [$flop getName] behind $chains more buffers"
    }
    branch {
        # The leaves of one level-6 buffer merged into its first leaf, which
        # leaves that buffer with a single branch
        set parent ""
        foreach inst [lsort [lmap inst [$block getInsts] { expr {[tree_buffer $inst] ? $inst : [continue]} }]] {
            if {[llength [split [$inst getName] _]] != 7} continue
            set leaves [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
            if {[llength $leaves] >= 2} {
                set parent $inst
                break
            }
        }
        if {$parent eq ""} {
            error "reset_tree_break: no level-6 buffer with two leaves"
        }
        set keep [[[lindex $leaves 0] findITerm X] getNet]
        $keep setDoNotTouch 0
        [[$parent findITerm X] getNet] setDoNotTouch 0
        foreach leaf [lrange $leaves 1 end] {
            set net [[$leaf findITerm X] getNet]
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $keep
            }
            $leaf setDoNotTouch 0
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
        }
        puts "reset_tree_break: [$parent getName] left with the single leaf [[lindex $leaves 0] getName]"
    }
    trunk {
        # The second repeater of the rst_n trunk moved 600 um east
        set repeater [$block findInst rst_n_trunk2]
        if {$repeater eq "NULL"} {
            error "reset_tree_break: no repeater rst_n_trunk2"
        }
        lassign [$repeater getLocation] x y
        $repeater setLocation [expr {$x + round(600.0 * $dbu)}] $y
        puts "reset_tree_break: rst_n_trunk2 moved 600 um east"
    }
    default {
        error "reset_tree_break: unknown defect $defect"
    }
}

write_db $::env(BAD_ODB)
