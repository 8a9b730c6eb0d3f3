#==============================================================================
# compare_views.tcl  port timing of the models against the block
#==============================================================================

set folder [lindex $argv 0]
set corners {slow fast}

# Port groups, first match wins
set groups {
    resets    {rst_n ring_rst_n}
    samples   {smp_*}
    carriers  {car_*}
    requests  {req_*}
    estimates {est_*}
    results   {p1_*}
    ring      {ring_*}
    scan      {scan_*}
}

# The resets' bound counts from the pin and ignores clock latency, while the
# model gives a recovery check against the clock pin, so for them only the
# arcs' presence is compared.
set unmatched {resets}

# A model may differ from the block by this share of its own figure (setup
# or hold time, clock to output), and by the floor where that is small.
set tolerance_share 0.03
set tolerance_floor 0.025

# The top's driving cell sees a port net as one capacitance, so its delay
# may exceed that in the block by this much.
set drive_limit 0.05

set failures {}
proc fail {message} {
    lappend ::failures $message
}

#------------------------------------------------------------------------------
# Reports of both sides
#------------------------------------------------------------------------------

# {port {check {clock slack figure credit arrival}}}, with "none" where no
# path reaches the port; credit is the clock reconvergence pessimism given
# back, arrival that at an input pin
proc read_report {file} {
    set ports {}
    set reference {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        if {[regexp {^reference (\S+) (\S+) (\S+)$} $line -> clock early late]} {
            dict set reference $clock [list $early $late]
        } elseif {[regexp {^clock (\S+)$} $line -> port]} {
            dict set ports $port direction clock
        } elseif {[regexp {^port (\S+) (input|output) (max|min) none$} $line -> port direction check]} {
            dict set ports $port direction $direction
            dict set ports $port $check none
        } elseif {[regexp {^port (\S+) (input|output) (max|min) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> \
                       port direction check clock slack figure credit arrival]} {
            dict set ports $port direction $direction
            dict set ports $port $check [list $clock $slack $figure $credit $arrival]
        } else {
            close $channel
            error "cannot read '$line' in $file"
        }
    }
    close $channel
    list $ports $reference
}

foreach corner $corners {
    foreach side {block model} {
        set file [file join $folder ${side}_$corner.txt]
        if {[catch {read_report $file} result]} {
            puts "FAIL  $side timing at $corner: $result"
            exit 1
        }
        lassign $result ports reference
        dict set timing $side $corner $ports
        if {$side eq "block"} {
            dict set references $corner $reference
        }
    }
}

proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return other
}

#------------------------------------------------------------------------------
# Port by port
#------------------------------------------------------------------------------

# The block's budgets count from its reference register, while the top
# counts them from its clock port. The model's slack is moved by that
# register's clock arrival: late where the outside launches into an input
# or captures an output's hold, early otherwise. The block's own slack takes
# credit for the clock path that its reference register shares with the
# port's register, which no model can carry, so the gap is taken without it,
# and without the difference in the delay of the inputs' driving cell.
set moves {
    input  {max {-1 late}  min {1 early}}
    output {max {1 early}  min {-1 late}}
}
set names {
    input  {max "input setup" min "input hold"}
    output {max "clock to output" min "output hold"}
}

set rows {}
set drive_worst ""
foreach corner $corners {
    set block [dict get $timing block $corner]
    set model [dict get $timing model $corner]
    foreach port [lsort -dictionary [dict keys $block]] {
        if {[dict get $block $port direction] eq "clock"} {
            if {![dict exists $model $port direction] || [dict get $model $port direction] ne "clock"} {
                fail "$port at $corner: no clock pin in the views"
            }
            continue
        }
        set group [group_of $port]
        dict set rows $group $corner ports [expr {[dict exists $rows $group $corner ports] \
            ? [dict get $rows $group $corner ports] + 1 : 1}]
        if {![dict exists $model $port]} {
            fail "$port at $corner: missing from the views"
            continue
        }
        set direction [dict get $block $port direction]
        if {[dict get $model $port direction] ne $direction} {
            fail "$port at $corner: [dict get $model $port direction] in the views, $direction in the block"
            continue
        }
        foreach check {max min} {
            set name [dict get $names $direction $check]
            set flat [dict get $block $port $check]
            set view [dict get $model $port $check]
            if {$flat eq "none" && $view eq "none"} {
                continue
            }
            if {$view eq "none"} {
                fail "$port at $corner: no $name arc in the model"
                continue
            }
            if {$flat eq "none"} {
                fail "$port at $corner: $name in the model, no such path in the block"
                continue
            }
            lassign $flat flat_clock flat_slack - flat_credit flat_arrival
            lassign $view view_clock view_slack view_figure - view_arrival
            if {$flat_clock ne $view_clock} {
                fail "$port at $corner: $name on $view_clock in the model, on $flat_clock in the block"
                continue
            }
            if {$group in $unmatched} {
                foreach {key value} [list model $view_slack block $flat_slack] {
                    if {![dict exists $rows $group $corner $name $key] || $value < [dict get $rows $group $corner $name $key]} {
                        dict set rows $group $corner $name $key $value
                    }
                }
                continue
            }
            lassign [dict get $moves $direction $check] sign edge
            set arrivals [dict get $references $corner]
            if {![dict exists $arrivals $flat_clock]} {
                fail "$port at $corner: no reference register of $flat_clock"
                continue
            }
            lassign [dict get $arrivals $flat_clock] early late
            set shift [expr {$edge eq "early" ? $early : $late}]
            set moved [expr {$view_slack + $sign * $shift}]

            # The top's driving cell sees the model's pin capacitance, where
            # the block's sees the resistance of its input net too.
            set drive [expr {$direction eq "input" ? $view_arrival - ($flat_arrival - $shift) : 0.0}]
            if {$drive_worst eq "" || abs($drive) > abs([lindex $drive_worst 0])} {
                set drive_worst [list $drive $port $corner]
            }
            if {abs($drive) > $drive_limit} {
                fail [format "%s at %s: the driving cell is %+.3f ns slower in the top than in the block, %.3f allowed" \
                    $port $corner $drive $drive_limit]
            }
            set difference [expr {$moved - ($flat_slack - $flat_credit) + ($check eq "max" ? $drive : -$drive)}]
            set limit [expr {max($tolerance_share * abs($view_figure), $tolerance_floor)}]
            if {abs($difference) > $limit} {
                fail [format "%s at %s: %s slack %.3f ns in the model, %.3f ns in the block, %+.3f ns apart, %.3f allowed" \
                    $port $corner $name $moved $flat_slack $difference $limit]
            }

            # Worst slack of the group on each side, and the widest gap
            foreach {key value} [list model $moved block $flat_slack] {
                if {![dict exists $rows $group $corner $name $key] || $value < [dict get $rows $group $corner $name $key]} {
                    dict set rows $group $corner $name $key $value
                }
            }
            set share [expr {abs($difference) / max(abs($view_figure), 1e-3)}]
            if {![dict exists $rows $group $corner gap] || abs($difference) > abs([lindex [dict get $rows $group $corner gap] 0])} {
                dict set rows $group $corner gap [list $difference $share $port]
            }
        }
    }
    foreach port [dict keys $model] {
        if {![dict exists $block $port]} {
            fail "$port at $corner: in the views, not in the block"
        }
    }
}

#------------------------------------------------------------------------------
# Models as the static timer and synthesis read them
#------------------------------------------------------------------------------

# Port bits of the block, clocks included, against those of each reader
set expected [llength [dict keys [dict get $timing block slow]]]
set readers {}
if {[catch {open [file join $folder opensta.txt]} channel]} {
    fail "static timer: no report of the models"
} else {
    foreach line [split [read $channel] \n] {
        if {[regexp {^model (\S+) (\S+) ([0-9]+)$} $line -> file library bits]} {
            dict set readers "static timer, $file" $bits
        } elseif {[regexp {^model (\S+) none$} $line -> file]} {
            dict set readers "static timer, $file" 0
        }
    }
    close $channel
}
foreach corner $corners {
    set stub [file join $folder synthesis_$corner.v]
    if {[catch {open $stub} channel]} {
        fail "synthesis: no module read from psync_$corner.lib"
        continue
    }
    set bits 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[([0-9]+):([0-9]+)\]\s+)?\w+;} $line -> - - high low]} {
            incr bits [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
        }
    }
    close $channel
    dict set readers "synthesis, psync_$corner.lib" $bits
}
foreach corner $corners {
    if {![dict exists $readers "static timer, psync_$corner.lib"]} {
        fail "static timer: psync_$corner.lib not read"
    }
}
dict for {reader bits} $readers {
    if {$bits != $expected} {
        fail "$reader: $bits port bits, the block has $expected"
    }
}

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------

puts "Worst slack against the port budgets in ns, of the model at the top and of the block"
puts "alone, counted from the block's reference register. Gap: the widest of any port, model"
puts "less block, without the block's clock reconvergence credit and the difference in the input"
puts "driver's delay, and as a share of the model's own setup, hold or clock to output time."
puts ""
puts [format "%-10s %-6s %5s  %-15s %-15s %-15s %-15s  %s" \
    group corner ports "input setup" "input hold" "clock to output" "output hold" "gap"]
puts [format "%-10s %-6s %5s  %-15s %-15s %-15s %-15s  %s" \
    "" "" "" "model  block" "model  block" "model  block" "model  block" "ns      %     port"]
foreach {group patterns} [concat $groups {other {}}] {
    foreach corner $corners {
        if {![dict exists $rows $group $corner]} {
            continue
        }
        set row [dict get $rows $group $corner]
        set cells {}
        foreach name {"input setup" "input hold" "clock to output" "output hold"} {
            if {[dict exists $row $name]} {
                lappend cells [format "%6.3f %6.3f" [dict get $row $name model] [dict get $row $name block]]
            } else {
                lappend cells [format "%6s %6s" - -]
            }
        }
        if {[dict exists $row gap]} {
            lassign [dict get $row gap] difference share port
            set gap [format "%+.3f %5.1f  %s" $difference [expr {100 * $share}] $port]
        } else {
            set gap -
        }
        puts [format "%-10s %-6s %5d  %-15s %-15s %-15s %-15s  %s" $group $corner [dict get $row ports] {*}$cells $gap]
    }
}
puts ""

foreach group $unmatched {
    puts "$group: the model against the clock pin, the block against its own bound; not compared"
}
if {$drive_worst ne ""} {
    puts [format "input driver: %+.3f ns at most in the top, at %s at the %s corner" {*}$drive_worst]
}
dict for {reader bits} $readers {
    puts [format "%-32s reads %d port bits" $reader $bits]
}
foreach corner $corners {
    dict for {clock arrival} [dict get $references $corner] {
        puts [format "reference register of %-8s at %-4s  %.3f ns early, %.3f ns late" $clock $corner {*}$arrival]
    }
}

foreach message $failures {
    puts "FAIL  $message"
}
if {[llength $failures]} {
    puts "VIEWS FAIL  [llength $failures] items"
    exit 1
}
puts "VIEWS PASS  models within [expr {100 * $tolerance_share}] % or $tolerance_floor ns of the block at every port"
