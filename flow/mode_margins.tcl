#==============================================================================
# mode_margins.tcl  least slack of each stage, check and mode
#==============================================================================

# A dash reports a slack without judging it, and none means that the mode
# constrains no such check. Slacks are in ns.
#
# Placement runs on ideal clocks, so hold and removal mean nothing there.
# The routed layout keeps the sign-off margins. An earlier stage keeps the
# routed margin of func setup at the slow corner less the least gain that
# has been measured from that stage to the routed layout. Func setup at the
# slow corner read as follows (the routed column after the repairs on the
# extracted routes).
#
#   Build                                Placement  Clock tree  Routed
#   Release 1.2 flow                     -          -           +0.16 to +0.19 over the tree
#   Reset plan, first trial              +0.949     +0.973      not routed
#   Reset plan, bypass left to repair    +0.962     +1.152      +1.352
#   Reset plan of release 2.0            +0.951     +0.947      +1.242
#
# The tree stage gained +0.16 ns at least, so it keeps +0.84 ns. Placement
# gained +0.29 ns at least, in the two routed builds, so it keeps +0.71 ns.
# Shift and capture run at 40 ns and keep more than 7 ns. Their +1.0 ns
# catches a broken scan or test path long before sign-off would.
#
# Recovery of the resets is held to the specification's +4.0 ns at the
# slow corner in every mode and at every stage but one, since the trees are
# built before placement repair and no later stage changes them. The least reading
# was +6.05 ns (shift and capture after the tree). Shift and capture now
# count the pins' 9.7 ns bound from the mean clock arrival, and the same
# layout reads +4.08 ns after the tree and +5.18 ns routed, a gain of 1.10
# ns from the tree's estimated reset wires to the extracted ones. With the
# clock gates of release 3.0 the tree stage reads +3.70 ns. As for setup,
# the tree stage of shift and capture is held to the routed margin less
# that gain, rounded down to +3.0 ns; the routed layout keeps +4.0 ns.
# Removal from the pins keeps zero in those modes as in the functional mode.
#
# Hold repair after the tree aims at +0.10 ns on every endpoint (the flow's
# hold margin), and the SRAM inputs read +0.100 and +0.101 ns there, then
# +0.127 and +0.133 ns routed. The SRAM inputs must keep +0.10 ns after the
# tree and after routing, and every other endpoint must not go below zero.
set ::mode_margins {
    place  setup      slow   0.71   1.0    1.0
    place  setup      fast   0.0    0.0    0.0
    place  recovery   slow   4.0    4.0    4.0
    place  recovery   fast   -      -      -
    place  hold       slow   -      -      -
    place  hold       fast   -      -      -
    place  sram_hold  fast   -      -      -
    place  removal    slow   -      -      -
    place  removal    fast   -      -      -

    cts    setup      slow   0.84   1.0    1.0
    cts    setup      fast   0.0    0.0    0.0
    cts    recovery   slow   4.0    3.0    3.0
    cts    recovery   fast   -      -      -
    cts    hold       slow   0.0    0.0    0.0
    cts    hold       fast   0.0    0.0    0.0
    cts    sram_hold  fast   0.10   0.10   0.10
    cts    removal    slow   0.0    0.0    0.0
    cts    removal    fast   0.0    0.0    0.0

    route  setup      slow   1.0    1.0    1.0
    route  setup      fast   0.0    0.0    0.0
    route  recovery   slow   4.0    4.0    4.0
    route  recovery   fast   -      -      -
    route  hold       slow   0.0    0.0    0.0
    route  hold       fast   0.0    0.0    0.0
    route  sram_hold  fast   0.10   0.10   0.10
    route  removal    slow   0.0    0.0    0.0
    route  removal    fast   0.0    0.0    0.0
}
