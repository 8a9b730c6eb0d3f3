#==============================================================================
# rc_corners.tcl  parasitics of the routes at the sign-off RC corners
#==============================================================================

# The platform's wire settings lower the cut resistances to 2 ohms, and the
# extraction rules hold none, so the cuts take the technology LEF's figures
# again (20 ohms on Via1 to Via4). Sign-off's maximum and minimum RC corners
# scale the extracted capacitance by 1.12 and 0.88.
set ::rc_corner_scale {slow 1.12 fast 0.88}

proc lef_cut_resistances {lef} {
    set file [open $lef]
    set text [read $file]
    close $file
    set found {}
    foreach {- name body} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*\n((?:.*\n)*?)\s*END\s+\1} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body - ohms]} {
            dict set found $name $ohms
        }
    }
    if {![dict size $found]} {
        error "rc_corners: no cut resistance in $lef"
    }
    return $found
}

# Extracts the loaded routes into PREFIX.spef and writes one copy a corner,
# each with its capacitance scale, as PREFIX_CORNER.spef.
proc write_rc_corners {prefix corners rules lef} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [lef_cut_resistances $lef] {
        [$tech findLayer $name] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef

    set file [open $prefix.spef]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "rc_corners: $prefix.spef has no capacitance unit of 1 PF"
    }
    foreach corner $corners {
        set scale [dict get $::rc_corner_scale $corner]
        set file [open ${prefix}_$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
    }
}

# Reads the copies of PREFIX, each for its corner where several are loaded
proc read_rc_corners {prefix corners} {
    foreach corner $corners {
        if {![file exists ${prefix}_$corner.spef]} {
            error "rc_corners: no parasitics ${prefix}_$corner.spef"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${prefix}_$corner.spef
        } else {
            read_spef ${prefix}_$corner.spef
        }
    }
}
