.. ===========================================================================
.. r11_release_2_0.rst : release 2.0, base layers with spares and reset trees
.. ===========================================================================

================================================
R11 Release 2.0
================================================

Release 2.0 is the base-layer revision of the block for the chip's next
tape-out. Its outline and pins are those of release 1.0. The layout of this
record was built at commit 5d11089 with ``make final`` and ``make
eco-metal`` (8 threads) and judged by a sign-off run of each configuration
(``build/signoff/dev-r11`` and ``build/signoff/dev-metal``, with
``--record``). The release run of section 8 repeats it from a clean
checkout.

1. RTL and testbench
====================

ECO 1 (finding F13) and ECO 2 (finding F14) are part of the RTL and the
testbench, with the ring reset sweep, the first beat test and the
``car_tready`` assertion, and their faults are planted by the main
configuration. Two arithmetic findings were fixed in specification, model
and RTL together, and the vectors were generated again from the corrected
model (design review F15 and F16). Their tests failed on release 1.2 first:

.. code-block:: text

    F15, model test test_estimates_against_delay:
        AssertionError: 1K, delay N/256, transmitter 1: error 3.68%, bound 1.5%
    F16, model test test_zero_vector_offset:
        AssertionError: silent input gives theta -18182 and frequency word -1163648
    F16, bench run ring:
        BENCH FAIL frequency word moved by a detection on silent input: sample 0
        after it left as 42fe34, expected 3e8da8 at phase 0

After the fix the first transmitter's own error at a delay of N/64 is 6.34%
rms (15.0% before), and the leakage into the other transmitter, 14.28%,
stays, as specification 8.3 derives. The testbench now also asserts the
spectrum-buffer half of interface 4.2, times the bank return after a
timeout, gives part A symbols non-zero tags and sweeps ``rst_n`` pulses of
3 to 9 cycles. The first beat test keeps all 36 points. Its 27 detections
on zero samples take 664,000 of its 688,000 cycles, so it could only be
made about 13% cheaper, by moving the bench's own stimulus edges only where
a test needs them, which made every run faster.

2. Reset trees
==============

A placement step builds both reset trees to the plan of specification
11.1, ahead of the clock tree and every timing repair, which leave them as
they are. ``make check-reset-tree`` gave the following on the final layout,
with the flow's slow-corner extraction.

.. code-block:: text

    tree core: 2442 loads, buffers by level 1/2/4/8/16/48/319, widest fanout by level 2/2/2/2/4/8/8
    PASS  core delay           1.301 ns to the farthest load u_interp.est_tdata\[159\]$_DFFE_PP0P_/RESET_B, limit 2.50 ns
    tree ring: 96 loads, buffers by level 1/2/13, widest fanout by level 2/8/8
    PASS  ring delay           0.632 ns to the farthest load u_ring.chain\[38\]$_DFFE_PP0P_/RESET_B, limit 1.00 ns
    PASS  rst_n delay          1.011 ns from the pin to u_ring.u_status_reset_sync.stage2_q$_DFF_PN0_/RESET_B, limit 1.50 ns
    PASS  ring_rst_n delay     0.833 ns from the pin to u_ring.u_ring_reset_sync.stage1_q$_DFF_PN0_/RESET_B, limit 1.50 ns
    RESET TREE PASS

The worst recovery path now passes 8 cells from the synchronizer and 14
from the pin, against 44 and 51 in R10. The flow timed every mode at both
corners after placement, the clock tree and routing, and each stage passed
its margins (``build/flow/modes``). The clock tree stage now repairs setup
up to +1.0 ns, because a scratch layout had missed that stage's margin on
an SRAM read path by 28 ps.

3. Spare cells
==============

The spare step placed 86 groups, 84 among the core logic and 2 on the
register ring, with 1,634 gates of 15 kinds, 92 flops (84 on ``core_clk``,
8 on ``ring_clk``) and 604 tie cells, 26,454 um2 or 3.1% of the cell area.
``make check-spares`` gave the following.

.. code-block:: text

    PASS  count          86 groups; inv 258, buf 86, nand2 172, nor2 86, a21oi 86, o21ai 86, a22oi 172, xor2 86, nand3 86, nor3 86, mux2 86, and2 86, nor2b 86, nand4 86, nor4 86, core_flop 84, ring_flop 8
    PASS  spread         40137 cells, 0 beyond 200.0 um of a group; farthest 178.2 um at (819.1, 1585.7) um
    PASS  ring spread    132 cells, 0 beyond 200.0 um of a group; farthest 167.8 um at (1282.3, 629.4) um
    PASS  ties           0 faults ; 1634 gates dont_touch, 0 in use
    SPARES PASS

A first version of the check also counted the inverter pairs that timing
repair adds in place of buffers, four of which stood up to 219 um from a
group; like buffers, they are now left out. The picture marks the spare
gates (yellow), the spare flops (cyan on ``core_clk``, magenta on
``ring_clk``) and the reset trees' buffers (red).

.. image:: spares.png
   :width: 600

4. Before and after
===================

The following table compares release 1.2 (run R10, and its rebuild from
the head) with release 2.0. Sign-off figures come from the sign-off
command, the trees and the clock check from the project's checks.

=================================== ======================== ========================
Figure                              R10 (release 1.2)        R11 (release 2.0)
=================================== ======================== ========================
Logic cells (sign-off count)        40,652                   40,526
Placed cells                        52,156                   54,179
Spare cells                         none                     2,330 (1,634 gates, 92 flops, 604 ties)
Cell area                           821,698 um2              850,313 um2
Setup, func, slow                   +1.143 ns                +1.116 ns
Setup and recovery, shift/capture   +1.820 ns                +6.909 ns
Hold, every mode, fast              +0.119 ns                +0.129 ns
Recovery, func, slow                +2.053 ns                +7.233 ns
Recovery, shift and capture, slow   +1.823 ns                +6.910 ns
Removal, func, fast                 +0.298 ns                +0.296 ns
Removal, shift and capture          not constrained          not constrained
Core reset tree, depth and delay    44 cells from the        7 levels, 1.301 ns
                                    synchronizer, not
                                    planned or measured
Ring reset tree, depth and delay    not measured             3 levels, 0.632 ns
Insertion and skew (own check)      1.785 ns, 0.375 ns       1.684 ns, 0.296 ns
Insertion and skew (sign-off)       1.664 ns, 0.197 ns       1.649 ns, 0.200 ns
Power, workload                     43.98 mW                 44.79 mW
Static IR drop                      0.212%                   0.184%
Coverage, lines and branches        99.73%, 98.78%           99.74%, 98.79%
Mutants, all and control            96.7%, 95%               96.7%, 95%
Bench, twelve runs                  32.3 s (rebuild, shared  27.1 s (one DRC job
                                    machine)                 beside it)
=================================== ======================== ========================

Recovery and removal are the layout tool's on sign-off's extraction (section
5); sign-off gives the shift and capture figure as its setup slack of those
modes. The bench time was measured by ``signoff run signoff/psync.toml
--only bench`` after the release run, with only the extra DRC run of
section 8 (one core) beside it; the sign-off runs gave 24.6 s and 34.5 s on
a machine shared with layout and sign-off runs.

5. Worst paths
==============

``make record-paths RECORD_RUN=build/signoff/dev-r11`` gave the following,
timed by the layout tool on sign-off's extraction (15 ps low on SRAM read
paths).

.. code-block:: text

    Setup, func mode, slow corner
    func      1.105     4   8.078   0.066   0.170   0.300   0.329   0.000  u_pairs.u_bank2.u_macro/A_DOUT[43]  u_pairs.rd_data2[43]$_DFF_P_/D
    Hold, every mode, fast corner
    func,shift,capture   0.129     2   0.160   0.014   0.101   0.050  -0.106   0.000  car_tdata[23]   u_p2fe.beat_data[23]$_DFF_P_/D
    Recovery, slow corner
    func      7.233     8   1.779   0.154   0.003   0.300   0.244   0.000  u_core_reset_sync.stage2_q$_DFF_PN0_/Q  u_interp.est_tdata[159]$_DFFE_PP0P_/RESET_B
    shift     6.910    14   2.350   0.195   0.000   0.000   0.244   0.000  rst_n       u_interp.est_tdata[159]$_DFFE_PP0P_/RESET_B
    capture   6.910    14   2.350   0.195   0.000   0.000   0.244   0.000  rst_n       u_interp.est_tdata[159]$_DFFE_PP0P_/RESET_B
    Removal, fast corner
    func      0.296     2   0.279   0.003   0.012   0.050  -0.076   0.000  u_ring.u_status_reset_sync.stage2_q$_DFF_PN0_/Q  u_ring.u_status_req_sync.stage2_q$_DFF_PN0_/RESET_B
    shift: no removal check is constrained
    capture: no removal check is constrained

6. Metal-only rehearsal
=======================

``make eco-metal`` built a scratch base with the release flow from the RTL
with the faults ``status_handshake_1p0`` and ``p2_ready_1p1`` put back, and
fixed both on it with spare cells and new wires alone. Its change log
(``eco_changes.txt``) names the spare that took each cell of the two cones.

.. code-block:: text

    spare used  spare_80_ring_flop_0  sg13g2_sdfrbpq_1  for u_ring.u_status_reset_sync.stage1_q
    spare used  spare_80_ring_flop_2  sg13g2_sdfrbpq_1  for u_ring.u_status_reset_sync.stage2_q
    spare used  spare_80_mux2_0       sg13g2_mux2_1     for _73157_ (sg13g2_mux2_1)
    spare used  spare_80_and2_0       sg13g2_and2_1     for _73158_ (sg13g2_and2_1)
    spare used  spare_4_nor3_0        sg13g2_nor3_1     for _56787_ (sg13g2_nor3_1)
    spare used  spare_4_nand2_0       sg13g2_nand2_1    for _56788_ (sg13g2_nand2_1)
    spare used  spare_4_inv_2         sg13g2_inv_2      for _56800_ (sg13g2_inv_1)
    spare used  spare_4_nor4_0        sg13g2_nor4_1     for _73229_ (sg13g2_nor4_1)
    spare used  spare_4_nor2b_0       sg13g2_nor2b_1    for _73230_ (sg13g2_nor2b_1)
    spare used  spare_13_buf_0        sg13g2_buf_4      for tap of rst_n_trunk2_out
    spare used  spare_78_buf_0        sg13g2_buf_4      for tap of scan_mode_port16443
    spare used  spare_4_buf_0         sg13g2_buf_4      for split of u_p1dec.state_q[0]
    eco: 12 spares used, 0 inverters reused, 35 nets with changed pins rerouted,
         2 other nets moved by the router

The 35 changed nets took 456 um of Metal2, 666 of Metal3, 2,071 of Metal4 and
2,978 of Metal5, with 171 Via1, 136 Via2, 33 Via3 and 16 Via4. Most of the
The nine cells of the two cones took nine spares of the same kind. Two
spare buffers tap the ``rst_n`` trunk and ``scan_mode`` beside the ring,
and one splits ``u_p1dec.state_q[0]``, which would otherwise drive nine
loads against the kit's limit of eight. Most of the
wire is the new ``scan_mode`` branch to the ring's synchronizer, about
1.2 mm from the spare buffer beside the pin's buffer; ``scan_mode`` is
static in every mode. An earlier rehearsal, before the groups held and2,
nor2b and nor4, needed 15 spares for the same cones; those three kinds were
added to the plan (specification 15.2).

.. image:: metal.png
   :width: 600

Sign-off of the repaired layout (``signoff/psync_metal.toml``) gave SIGNOFF
PASS psync-metal, 30 passed: frozen (base layers, ports, pins, pin order,
outline and clock tree against the scratch base, TopVia1 to TopMetal2
unchanged), goals of 0 cells added, removed, moved and resized and 37 nets
rerouted, equivalence with the 2.0 RTL's synthesis and the RTL check.
Timing per mode at the slow corner: func setup +1.394 ns, shift and capture
+7.047 ns; hold +0.121 ns at the fast corner in every mode.

7. Layout
=========

.. image:: routed.png
   :width: 600

The clock tree and congestion pictures beside this record (``clock.png``,
``congestion.png``, ``placed.png``) come from the same layout.

8. Release run
==============

A clean clone of commit 5d11089, with ``build/`` linked to an empty folder,
was built with ``make -j2 signoff`` (8 threads, 70 minutes), which builds the
main layout and the rehearsal side by side and then signs both off. Both
final DEFs were byte-equal to those of sections 1 to 7 (sha256 5058e064 for
the block, d1222cca for the rehearsal), and the run gave the following.

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS psync-metal: 31 passed; not applicable: rebuilt, levels, faults
    SCAN FLUSH PASS
    XPROP PASS: 16 control outputs known
    RESET TREE PASS
    SPARES PASS
    ABSTRACT PASS
    VIEWS PASS  models within 3.0 % or 0.025 ns of the block at every port
    check_floorplan: all PASS

The clock check and the rehearsal's scan flush and clock check passed as
well. The bench took 34.5 s in this run, which shared the machine with the
second sign-off, the release rebuild below and the extra DRC run.

Then ``signoff run signoff/psync.toml --release`` on the same checkout (40
minutes) gave:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels

with nothing open. Beside it, ``make rebuild-v1.2`` in the same checkout
rebuilt releases 1.0, 1.1 and 1.2 from their own commits (101 minutes on the
shared machine):

.. code-block:: text

    EQUAL  build/releases/v1.2/build/flow/def/6_final.def  1db6d24ccf0280724d291ab5ceae73cc933e6adcb3220d4164401263209b1586
    EQUAL  build/releases/v1.2/build/eco1/flow/results/ihp-sg13g2/psync/base/6_final.def  989b26a391e59563c8dd39b9fc6f348b51b5875ab222f925cda93341fa649e0b
    EQUAL  build/releases/v1.2/build/eco2/flow/results/ihp-sg13g2/psync/base/6_final.def  6794be65876b586f404216b5abf5f92652b844ef83d70b1213997334a61fe989
    SIGNOFF PASS psync-eco2: 32 passed; not applicable: lock, levels

and release 1.2's own checks passed. The lock check is not applicable in a
folder under ``build/``, where the locked limits are not found; the limits
file of each release commit equals the locked one.

The kit's extra DRC rules were run apart on the release GDS (a copy of the
configuration with ``extra_rules = true``, not committed, ``--only drc -j
4``), beside the release run, and passed in 111 minutes:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6661 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The continuous integration (``.ci/run`` with an empty HOME) passed on a
clean clone of commit c3e301c, which changes only a check's selftest and
documents against the release commit, in 13 minutes 36 seconds on the
shared machine.

Note added with release 3.0: the ``signoff`` target of this release
starts the metal-only sign-off with its log in ``build/signoff/`` and does
not make that folder first. In the run above the folder existed by the
time the log was opened; in a later clean checkout of d273568, built with
``make -j2 signoff``, it did not, so the shell could not create
``build/signoff/metal.log``, that sign-off never ran, its status file was
missing and the target failed, although ``SIGNOFF PASS psync`` and every
project check had passed. ``make metal-signoff`` on the same tree then gave
``SIGNOFF PASS psync-metal``. Release 3.0 makes the folder first and counts
a missing status file as a failure. The ``eco-metal`` target of this
release, run after ``final`` alone as ``make rebuild-v2.0`` runs it, writes
the cones of the changed registers into ``build/metal`` before its scratch
base has made that folder, and stops there. ``make rebuild-v2.0`` makes both
folders in the release tree before it calls this release's targets.

9. Not checked
==============

The items of integration notes section 8 stay unchecked by sign-off. The
bench time on an idle machine was not measured. The margins of the flow's
stage timing rest on three routed builds. The metal-only stage has been
rehearsed on one pair of fixes only, and the timing of a fix that needs a
long new wire rests on the spare buffers of the groups.
