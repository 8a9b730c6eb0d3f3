.. ===========================================================================
.. r09_eco1_release.rst : ECO 1 on the release layout, release 1.1
.. ===========================================================================

================================================
R09 ECO 1 and release 1.1
================================================

1. Fault
========

A reading of the released RTL against the interface found that a core reset
during a status transfer could lose the core's request for its configuration
(design review finding F13). ``rst_n`` cleared the core's ``status_req`` and
its acknowledge synchronizer, but the ring kept its request synchronizer and
still raised ``status_ack`` for the request it had sampled before the reset.
The core's new request, three core cycles after the reset, took that stale
acknowledge and fell between two ring edges, so ``core_reset`` never reached
the ring and no configuration transfer followed.

The reset sweep added to the ``ring_reset`` run of the ECO's testbench fails
on the release 1.0 RTL with:

.. code-block:: text

    BENCH FAIL no detection on zero samples after a core reset 5 cycles into
    the status transfer, ring phase 0: the core kept the reset p1_thresh

Eight of its 116 core resets in the status transfer hit the fault, at two
adjacent offsets of each ring phase. The verification notes, section 2,
describe the sweep.

2. Fix and ECO
==============

The ring's side of the status handshake (its request synchronizer and
``status_ack``) is now also cleared by ``rst_n``, through a ``ring_clk``
reset synchronizer of its own, so that no acknowledge outlives the request it
answers, whatever the ratio of the clocks (specification 9, interface 4.6).
The RTL change is ``eco/eco1_rtl.patch``. The released RTL, scripts and
stages are unchanged, and ``make`` still rebuilds release 1.0.

``make eco1-layout`` synthesizes the patched RTL and copies the fan-in cones
of the five changed or new registers into the release database (the
database of run R08). It places the new cells with every other cell locked,
puts the fill back under its own names where the new cells do not stand,
and routes the changed nets incrementally. The change log gave:

.. code-block:: text

    pin reconnected   u_ring.status_ack$_DFF_PP0_/RESET_B net8034 -> eco1_net36876
    scan chain        u_ring.status_ack$_DFF_PP0_ -> u_ring.u_status_reset_sync.stage1_q$_DFF_PN0_
                      -> u_ring.u_status_reset_sync.stage2_q$_DFF_PN0_ -> u_ring.gathered\[8\]$_DFF_PP0_
    instance added    u_ring.u_status_reset_sync.stage1_q$_DFF_PN0_ sg13g2_sdfrbpq_1 at 1640640 699300
    instance added    u_ring.u_status_reset_sync.stage2_q$_DFF_PN0_ sg13g2_sdfrbpq_1 at 1637760 687960
    instance added    eco1_gate73385 sg13g2_mux2_1 at 1636320 691740
    instance added    eco1_tap0 sg13g2_buf_4 at 247680 268380
    instance added    eco1_tap1 sg13g2_buf_4 at 2023200 11340
    instance added    eco1_gate73386 sg13g2_and2_1 at 1633920 691740
    instance added    u_ring.u_status_reset_sync.stage1_q$_DFF_PN0__eco1_tie sg13g2_tiehi at 1632000 691740
    eco: 7 cells added, 0 removed, 0 resized, 0 moved, 13 nets rerouted,
         19 fill cells removed and 9 placed

The two request synchronizer flops are reconnected the same way. The new
flops are scan flops on the ``ring_clk`` chain (chain 7, now 132 flops), and
clock sinks on the leaf of the status logic. The router took seconds and left
no violation.

The first layout of the ECO took ``rst_n`` for the new synchronizer from the
nearest net of its buffer tree, ``net13001`` near the southwest corner, and
the 1.8 mm wire to the ring raised that net's load from 39 to 203 fF. Every
core register's reset path passes through it, so the shift and capture slack
fell from +1.832 to +1.561 ns. A buffer beside the tree net's driver now
carries the long wire (``eco1_tap0``, and ``eco1_tap1`` for ``scan_mode``),
and the slack came back to +1.820 ns.

.. image:: eco1.png
   :width: 600

The picture shows the added cells in yellow and the nets routed again in red,
over the cell density. ``eco1_zoom.png`` frames the ring's status logic.

3. Results
==========

The ECO's own sign-off configuration (``signoff/psync_eco1.toml``, with the
locked limits, a ``[frozen]`` table against the release database and goals on
the change) first ran with ``--record`` on commit 39ae8a3 and gave:

.. code-block:: text

    SIGNOFF PASS psync-eco1: 32 passed; not applicable: levels, record

Equivalence proved the patched layout against the synthesis of the patched
RTL (6,226 registers), and the RTL check compared it with the patched RTL.
Frozen passed 7 of 7 (ports, pins, pin order, outline, placement, clock tree
with the two new sinks). The planted fault ``status_handshake_1p0``, the
release 1.0 handshake, failed ``ring_reset`` as it must. The figures are
compared with R08 in the following table.

================================== ==================== ====================
Figure                             R08 (release 1.0)    R09 (ECO 1)
================================== ==================== ====================
Cells added / removed              none                 7 / 0
Cells resized / moved              none                 0 / 0
Nets rerouted                      none                 15 (13 with changed pins)
Placed cells                       52,145               52,152
Cell area                          821,475 um2          821,666 um2
Setup slack, func, slow            +1.143 ns            +1.143 ns
Hold slack, fast, every mode       +0.119 ns            +0.119 ns
Worst SRAM input hold, fast        +0.119 ns            +0.119 ns
Setup slack, shift and capture     +1.832 ns            +1.820 ns
Clock latency and skew             1.664 / 0.197 ns     1.664 / 0.197 ns
Workload power                     43.97 mW             43.98 mW
Static drop, VSS / VDD             0.212 / 0.198 %      0.212 / 0.198 %
Line and branch coverage           99.7 % and 98.8 %    99.7 % and 98.8 %
Mutants caught, all and control    29 of 30, 19 of 20   29 of 30, 19 of 20
Testbench time, 12 runs            12.6 s               24.1 s
================================== ==================== ====================

The project's own checks passed on the ECO's layout: scan flush through all
eight chains (chain 7 with 132 flops), four-state simulation of the patched
RTL (16 control outputs known), the clock tree and the read-back of the
views. On OpenROAD's nominal extraction, which ``make eco1-handoff`` writes,
the clock check gives an insertion delay of 1.785 ns and a skew of 0.375 ns
for both the release layout and the ECO's. The release's recorded 1.730 and
0.368 ns came from the flow's own final extraction.

The worst paths of the run (``make record-paths``) are those of R08, none
of them through the change. The pins of the new and reconnected flops were
timed by the layout tool on sign-off's parasitics of the same run, in the
func and shift modes at both corners. Their least recovery or setup slack is
+6.095 ns (slow corner, shift mode, ``rst_n`` through the new mux and gate to
the status flops' ``RESET_B``), +7.975 ns on the synchronizer's own
``RESET_B``, and their least hold slack +0.173 ns (fast corner, scan data of
``u_status_req_sync.stage2_q``).

The LEF of the ECO equals release 1.0's byte for byte. The timing models
gain a setup arc of ``rst_n`` against ``ring_clk``, from the new
synchronizer, and every model lies within 3% or 25 ps of the block.

4. Shift and capture slack since R06
====================================

The shift and capture figure is a recovery check from ``rst_n`` through the
scan bypass mux of the core reset synchronizer and the core reset buffer tree
to a register's ``RESET_B``, held to the 9.7 ns bound on the resets less the
recovery time. Run record R07 compared it with the 16 ns port budget and said
that the pin drives the flops directly, and both statements were wrong. The
sign-off reports of the two runs give:

.. code-block:: text

    R06  rst_n -> 3 buffers -> _37375_ (mux) -> 17 buffers -> u_p1det.old_phase[9]/RESET_B
         arrival 5.117 ns, slack +4.253 ns
    R07  rst_n -> pin buffer, 6 buffers -> _37561_ (mux) -> 43 buffers -> u_interp.est_tdata[101]/RESET_B
         arrival 7.559 ns, slack +1.832 ns

The wire delay stayed near 0.1 ns. The time went into buffer stages: the tree
below the mux grew from 446 buffers with a depth of 4 to 17 to 539 buffers
with a depth of 8 to 43, and the median arrival over its 2,429 reset pins
rose from 3.34 to 4.71 ns. The commits between R06 and R07 were built one by
one and timed on their flow's own extraction:

============ ================================ ============ =========
Commit       Change                           Shift slack  Loss
============ ================================ ============ =========
a995032      R06                              +4.394 ns
6d7f5f2      ring chain reset values (RTL)    +3.477 ns    0.92 ns
0e594ce      SDC SRAM load limit              +3.477 ns    0
f4c3800      flow reads the SRAM views        +2.122 ns    1.36 ns
7cb2cd0      R07: ECO stage, pin buffers      +1.982 ns    0.14 ns
============ ================================ ============ =========

Only the buffer removal pass of the repair after the clock tree has ever
shortened this tree. In R06 it removed 893 buffers across the design and cut
the tree from 30 to 17 levels. From f4c3800 on, that repair started from a
small setup miss on four SCE pins, and the pass was tried and taken back, so
the tree kept its 43 levels. The netlist of 6d7f5f2 placed differently, which
moved the bypass mux 275 um west and made the tree three levels deeper. The
pin buffer adds one stage (0.13 ns). The flow times only the functional
mode, where ``scan_mode`` holds the mux on the synchronizer and the same
registers have +2.06 ns, so no repair has a reason to shorten the tree.

The slack is positive, and nothing was changed for it. A tree rebuilt from
the mux by fanout and distance after placement, or a bound on it in the
flow's constraints, would win it back. The project's worst-path excerpt
(``make record-paths``) leaves recovery checks out, so it cannot show this
path. The next path in these modes, from ``ring_rst_n`` to the ring's
``ring_alive`` synchronizer, fell from +7.362 to +5.747 ns through a similar
chain and was not analysed.

5. Release 1.1
==============

A clean clone of commit 66ea3ed, with ``build/`` linked to an empty folder,
ran ``make signoff THREADS=8`` (90 minutes): release 1.0 from synthesis to
GDS, its hand-off views, sign-off and own checks, then ECO 1 on that layout,
its views, sign-off and own checks. Both layouts came out equal to those of
the development tree (DEFs equal; the ECO's GDS differs only in the time
stamps of its library and structures, 272 of 7,006,943 records), and every
figure of the ECO's sign-off equals that of the first run. The target
passed with:

.. code-block:: text

    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS psync-eco1: 33 passed; not applicable: levels

and every own check passed on both layouts: floorplan, scan flush, four-state
simulation, clock tree and the read-back of the views. On the same build,
``signoff run signoff/psync_eco1.toml -j 8 --release`` gave:

.. code-block:: text

    SIGNOFF PASS psync-eco1: 33 passed; not applicable: levels

with the release bars and nothing open, the planted fault caught and the
three committed views equal to the fresh build. Commit 66ea3ed is release
1.1. Later commits change documents and run records only. The test command
(``.ci/run``) passed on a clean clone of commit 0271056 with an empty home
folder in 7 minutes, with the bench of both configurations.

The kit's extra DRC rules were run on the ECO's GDS of the development tree,
whose content the release GDS repeats, by a copy of the configuration with
``extra_rules = true`` and ``signoff run ... --only drc -j 4`` (75 minutes).
The main and the extra rules found no marker, and the report no longer noted
the extra rules as left out:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4486 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
                  RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

6. Not checked
==============

The sweep reads the configuration through ``p1_thresh`` alone and pulses
``rst_n`` for two cycles only. The simulator resolves each synchronizer at
once, so the sweep finds faults of order, not of metastability. A core reset
that asserts in the ring cycle in which the ring takes a status word may
leave each bit of that word gathered or not, which the specification allows
and no test shows. The configuration handshake across a ring reset still
rests on ``core_clk`` being faster than ``ring_clk``, as specified.
