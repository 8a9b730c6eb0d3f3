.. ===========================================================================
.. r07_eco_and_correlation.rst : ECO stage, flow against sign-off, final layout
.. ===========================================================================

=====================================================
R07 ECO stage and flow timing against sign-off
=====================================================

1. Run
======

Commit 7cb2cd0 was taken from synthesis to GDS (``make final THREADS=8``,
about 20 minutes, of which 12 are the two extractions of the ECO stage) and
judged with ``signoff run signoff/psync.toml -j 8 --record`` (28 minutes).
The hand-off views were built and read back (``make handoff check-views``)
and the project's own checks were run on the same layout. The kit's extra
DRC rules were run on the same GDS by a copy of the configuration with
``extra_rules = true`` and ``--only drc`` (section 6). A clean clone of the
same commit rebuilt the layout with ``make signoff THREADS=6``, which is run
R08.

2. Changes since R06
====================

The RTL changed once more after the freeze, for finding F5: the ring chain's
configuration bits now reset to the core's reset values. The constraints
hold the SRAM read data pins to the kit's 0.064 pF (finding F8), and the flow
reads SRAM views that state that limit in picofarads, so its repairs no
longer chase about 500 violations at the SRAM outputs that they cannot mend.
Each switching port whose first cell stood more than 50 um from its pin now
has a buffer at the pin (finding F12, 374 ports).

A new stage repairs the detailed routes (``make eco``, findings F9 and F10).
It extracts the routed DEF with OpenROAD as sign-off does, repairs slew,
capacitance, setup and hold at both sign-off RC corners with a hold margin
of 0.10 ns, routes the changed nets again and fails on any router violation.
The layout tool's own extraction was tried first. With sign-off's rules, cut
resistances and corner scales it still read about 5% more capacitance than
sign-off on most nets and 17 to 23% more on the trunk, and its worst setup
path (a 44-cell path in the P1 detector) read 1.066 ns against sign-off's
1.196 ns on the same layout, so the stage now takes OpenROAD's extraction.

3. Results
==========

The verdict line was:

.. code-block:: text

    SIGNOFF PASS psync: 31 passed; not applicable: frozen, levels, record

The figures are compared with R06 in the following table.

================================== ==================== ====================
Figure                             R06                  R07
================================== ==================== ====================
Setup slack, func, slow            +0.430 ns            +1.143 ns
Setup slack, func, fast            not recorded         +3.546 ns
Hold slack, func, slow / fast      +0.130 / +0.045 ns   +0.375 / +0.119 ns
Setup slack, shift and capture     +4.253 ns            +1.832 ns
Hold slack, shift and capture      +0.045 ns            +0.119 ns
Mean clock latency, skew           1.678 ns, 0.213 ns   1.664 ns, 0.197 ns
Port skew                          0.088 ns             0.064 ns
Logic cells (synthesis)            40,549               40,665
Placed cells                       51,104               52,145
Cell area                          809,157 um2          821,475 um2
Wire length                        2.79 m               2.76 m
Router and DRC violations          0 and 0              0 and 0
Static IR drop                     0.071 %              0.212 %
Power, workload                    43.5 mW              44.0 mW
Die area (goal 5,542,100 um2)      5,542,070 um2        5,542,070 um2
Line and branch coverage           99.7 % and 98.8 %    99.7 % and 98.8 %
Mutants caught, all and control    29 of 30, 19 of 20   29 of 30, 19 of 20
Planted faults caught              none listed          12 of 12
Hand-off views equal to release/   none listed          3 of 3
================================== ==================== ====================

Setup gained 0.4 ns when the flow first read the SRAM views with the kit's
limit (0.733 to 1.013 ns in the flow's timing). With the limit read as zero,
the repairs had left weak buffers on the read paths, such as a sg13g2_buf_1
driving 122 fF behind bank 4 in the first layout of this run. The shift and
capture figure is a recovery check from ``rst_n`` to the estimate registers
(+1.832 ns against the 16 ns budget of the 40 ns period), where the reset pin
drives the flops directly. ``rst_n``'s first cell stood 51 um from its pin,
so it also has a pin buffer now. The path was not analysed further. (Run
record R09, section 4, corrects this: the check is held to the 9.7 ns bound
on the resets, the pin reaches the flops through 50 buffers and the scan
bypass mux, and the slack fell with the depth of the core reset tree.) The
largest static drop, 2.5 mV, lies at the north edge of the carrier gap
(x = 987 um, y = 2,087 um), where the 123 carrier pin buffers stand, and the
drop stays far below 3%.

The project's own checks passed on the same layout: floorplan (20 items),
scan flush through all eight chains, four-state simulation (16 control
outputs known), clock tree (insertion 1.730 ns, skew 0.368 ns, SRAM leads
0.209 to 0.346 ns, limits 2.7, 0.6 and 0.4 ns) and the read-back of the
views (every model within 3% or 25 ps of the block).

4. ECO stage
============

The stage read the detailed routes with OpenROAD's extraction at both
sign-off RC corners and logged every change in ``5_2_eco_changes.txt``:

.. code-block:: text

    eco before slow setup worst   0.971  total     0.000
    eco before fast hold  worst   0.046  total     0.000
    eco before SRAM inputs worst hold   0.050 at u_p1det.u_sample_line.u_macro/A_ADDR[4]
    eco: 328 cells added, 0 removed, 120 resized, 0 moved, 815 nets rerouted
    eco after  slow setup worst   0.971  total     0.000
    eco after  fast hold  worst   0.119  total     0.000
    eco after  SRAM inputs worst hold   0.119 at u_p1det.u_sample_line.u_macro/A_MEN

The router left no violation and no unrouted net, and the antenna check
found none. The flow's constraints leave ``scan_en`` free, so its worst
setup path (0.971 ns, ``scan_en`` to the scan enables of bank 4's read
registers) exists only there. In sign-off every SRAM input has at least
+0.119 ns of hold at the fast corner, against the aim of +0.10 ns, with func
setup at +1.143 ns.

5. Flow against sign-off
========================

The table below gives the worst paths of sign-off at each corner with the
flow's slack for the same path: the layout tool's timer on the flow's
extraction of the final layout, with the sign-off constraints.

======== =========== ================================================= ======= ======== =======
Check    Corner      Path                                              Flow    Sign-off Diff.
======== =========== ================================================= ======= ======== =======
setup    slow        bank 3 ``A_DOUT[47]`` to ``rd_data3[47]``         1.128   1.143    -0.015
setup    slow        bank 4 ``A_DOUT[41]`` to ``rd_data4[41]``         1.140   1.156    -0.016
setup    fast        ``car_tuser[2]`` to ``car_tready``                3.546   3.546    0.000
hold     slow        ``result0[15]`` to product line ``A_DIN[15]``     0.375   0.375    0.000
hold     fast        ``sample_enable`` to sample line ``A_MEN``        0.119   0.119    0.000
hold     fast        ``sram_write_q`` to spectrum ``A_WEN``            0.125   0.125    0.000
======== =========== ================================================= ======= ======== =======

The extractions are equal. The remaining 15 ps on the SRAM read paths come
from the timers: the layout tool gives the SRAM read data a slew of 0.170 ns
where sign-off's timer gives 0.125 ns, and the next buffer is slower by that.
The worst-path excerpt below is timed by the layout tool on sign-off's own
parasitics and shows the same 15 ps on those paths.

6. Worst paths
==============

``make record-paths RECORD_RUN=build/signoff/r07`` gave the following. Depth
counts the cells after the startpoint, skew is capture less launch latency
with the reconvergence credit, and library is the setup or hold time:

.. code-block:: text

    Setup, func mode, slow corner
    mode   slack depth   cell   wire   skew uncert library  startpoint                          endpoint
    func   1.128     2  8.133  0.009  0.177  0.300   0.316  u_pairs.u_bank3.u_macro/A_DOUT[47]  u_pairs.rd_data3[47]$_DFF_P_/D
    func   1.140     3  8.116  0.010  0.172  0.300   0.312  u_pairs.u_bank4.u_macro/A_DOUT[41]  u_pairs.rd_data4[41]$_DFF_P_/D
    func   1.195    44  7.666  0.034 -0.174  0.300   0.339  u_p1det.fine_count[2]$_DFF_PP0_/Q   u_p1det.vector_x[34]$_DFF_PP0_/D

    Hold, every mode, fast corner
    mode                slack depth   cell   wire   skew uncert library  startpoint                          endpoint
    func,capture,shift  0.119     2  0.274  0.003 -0.059  0.050   0.167  u_p1det.sample_enable$_DFF_PP0_/Q   u_p1det.u_sample_line.u_macro/A_MEN
    func,capture,shift  0.125     2  0.241  0.002 -0.091  0.050   0.158  u_p1dec.sram_write_q$_DFF_PP0_/Q    u_p1dec.u_spectrum.u_macro/A_WEN
    func,capture,shift  0.135     2  0.290  0.002 -0.060  0.050   0.166  u_p1det.product_enable$_DFF_PP0_/Q  u_p1det.u_product_line.u_macro/A_MEN

Sign-off gives the first two setup paths 1.143 and 1.156 ns (section 5). The
setup paths are the SRAM's access time (7.7 ns of the 8.1 ns of cell delay)
and one deep path of the P1 detector's vector rotation, and wire delay is
small on all of them. The hold paths end at SRAM enables, whose hold
requirement is 0.16 ns at the fast corner.

7. Pictures
===========

``routed.png`` shows the layout, ``clock.png`` the ``core_clk`` trunk, root,
tap and pads with the first two levels of branches, and ``congestion.png``
the gcells of the global route at 80% of their capacity or more, which lie
in channel A and at the SRAM pin rows.

8. Extra DRC rules
==================

The kit's extra DRC rules were run on the same GDS by a copy of the
configuration that sets ``extra_rules = true``, with ``signoff run ...
--only drc -j 4`` (74 minutes), and found no marker (run record R08,
section 4).

9. Not checked
==============

The routing check notes that nets with the trunk's non-default rule were
held to the LEF's spacing, not to the rule's double spacing. The worst-path
excerpt is no copy of sign-off's report (section 5).
