.. ===========================================================================
.. r10_eco2_release.rst : ECO 2 on the release 1.1 layout, release 1.2
.. ===========================================================================

================================================
R10 ECO 2 and release 1.2
================================================

1. Fault
========

A reading of the released RTL of the P2 front end and the P1 decoder against
the interface found that the first beat of a P2 symbol could be taken in the
cycle after a decode result and dropped (design review finding F14). Between
symbols ``car_tready`` follows the front end's choice, which reads its
registered ``result_held``. The decoder raised ``buffer_free`` and ``dec_stb``
in the same cycle, one after its REPORT state, and ``result_held`` rose a
cycle later. In that cycle the front end saw a free buffer and no result,
and raised ``car_tready`` with the store still READY. The symbol was dropped
with ``p2_dropped`` set and took no l, so every later symbol of the frame
was one l off and the next admitted one came out with negated estimates.

The first beat test that the ECO's testbench adds to the ``review`` run
(verification notes, section 2) fails on the release 1.1 RTL, at its
assertion of interface 4.2 and 4.3, with:

.. code-block:: text

    BENCH FAIL car_tready high between symbols in cycle 298214 before request 3
    of cycle 298211 can have released the store, while the decode result of
    cycle 298215 is held

Without the assertion the test fails on its own checks of admission and l.

2. Fix and ECO
==============

Two fixes were built and routed. The first made the front end read the
value that ``result_held`` takes in the next cycle. Its new cone needs that
value beside the carrier port's logic, about 1.8 mm from the result flag,
and the new wire crossed one net of the core reset tree (``net10766``,
0.02 fF more). The shift and capture recovery slack fell from +1.819551 to
+1.819469 ns, below the +1.820 ns of R09. The second fix, which ECO 2 keeps,
makes the decoder show the spectrum buffer free only from the cycle after
its result, once the front end holds it (specification 5.5). Its cone is
local to the decoder's state register, and ``buffer_free`` keeps its wire to
the front end. The RTL change is ``eco/eco2_rtl.patch``, applied after ECO
1's patches. The released RTL, scripts and stages are unchanged, and
``make`` still rebuilds release 1.0 and release 1.1.

``make eco2-layout`` synthesizes the twice-patched RTL and copies the new
input cone of ``u_p1dec.buffer_free`` into the database of ECO 1 (run R09),
with the ECO stage of release 1.1. That stage now keeps a pin whose net is
already on the tree that its reference names, such as the register's reset,
and uses an inverter that the layout has on a register output in place of a
new one. A first layout without that added a ninth load to
``u_p1dec.state_q[0]``, which sign-off's fanout check failed. Rebuilt with
the changed stage, the ECO 1 layout is byte-equal to release 1.1's. The
change log gave:

.. code-block:: text

    inverter reused   _56905_ for _37369_, net _20203_
    inverter reused   _57172_ for _56776_, net _20470_
    pin reconnected   u_p1dec.buffer_free$_DFF_PP0_/D _37142_ -> eco2_net36998
    pin kept          u_p1dec.buffer_free$_DFF_PP0_/RESET_B net10433
    instance added    eco2_gate37359 sg13g2_inv_1 at 872160 790020
    instance added    eco2_gate56777 sg13g2_nand4_1 at 877440 778680
    instance added    eco2_gate69880 sg13g2_inv_1 at 875040 774900
    instance added    eco2_gate73561 sg13g2_nand3b_1 at 874080 778680
    instance added    eco2_gate73562 sg13g2_nor3_1 at 866880 778680
    instance removed  _73844_ sg13g2_nor4_1
    eco: 5 cells added, 1 removed, 0 resized, 0 moved, 13 nets rerouted,
         7 fill cells removed and 9 placed

No register is added, so the scan chains and the clock tree are unchanged.
The router took seconds and left no violation.

.. image:: eco2.png
   :width: 600

The picture shows the added cells in yellow and the nets routed again in red,
over the cell density. ``eco2_zoom.png`` frames the decoder's state logic.

A search of the whole RTL for the same class of fault, a choice that reads
another unit's flag a cycle late, found no other (design review, section 4).

3. Results
==========

The ECO's own sign-off configuration (``signoff/psync_eco2.toml``, with the
locked limits, a ``[frozen]`` table against the ECO 1 database and goals on
the change) ran with ``--record`` on commit e623db6 and gave:

.. code-block:: text

    SIGNOFF PASS psync-eco2: 32 passed; not applicable: levels, record

Equivalence proved the patched layout against the synthesis of the
twice-patched RTL (6,226 registers), and the RTL check compared it with that
RTL. Frozen passed 7 of 7 (ports, pins, pin order, outline, placement with
the old cone's one gate excepted, clock tree). The planted faults
``p2_ready_1p1`` (the release 1.1 decoder) and ``p2_ready_late`` (a front end
that sees the result a cycle late) both failed the ``review`` run. The
figures are compared with R09 in the following table. Recovery and removal
come from the worst-path excerpt below, which the layout tool times on the
run's own layout and extraction; the rest are sign-off's.

================================== ==================== ====================
Figure                             R09 (ECO 1)          R10 (ECO 2)
================================== ==================== ====================
Cells added / removed              7 / 0                5 / 1
Cells resized / moved              0 / 0                0 / 0
Nets rerouted                      15                   16 (13 with changed pins)
Placed cells                       52,152               52,156
Cell area                          821,666 um2          821,698 um2
Setup slack, func, slow            +1.143 ns            +1.143 ns
Setup slack, shift, slow           +1.8196 ns           +1.8196 ns
Setup slack, capture, slow         +1.8196 ns           +1.8196 ns
Hold slack, fast, every mode       +0.119 ns            +0.119 ns
Worst SRAM input hold, fast        +0.119 ns            +0.119 ns
Recovery, func / shift / capture   +2.053 / +1.823 /    +2.053 / +1.823 /
                                   +1.823 ns            +1.823 ns
Removal, func (shift, capture:     +0.298 ns            +0.298 ns
none constrained)
Clock latency and skew             1.664 / 0.197 ns     1.664 / 0.197 ns
Workload power                     43.98 mW             43.98 mW
Static drop, VSS / VDD             0.212 / 0.198 %      0.212 / 0.198 %
Line and branch coverage           99.7 % and 98.8 %    99.7 % and 98.8 %
Mutants caught, all and control    29 of 30, 19 of 20   29 of 30, 19 of 20
Testbench time, 12 runs            24.1 s               41 s (see section 6)
================================== ==================== ====================

The shift and capture figures are the same recovery check, from ``rst_n``
through the core reset tree, held to the 9.7 ns bound on the resets; sign-off
gives +1.819556 ns for R10 and +1.819551 ns for R09. The project's own
checks passed on the ECO's layout: scan flush through all eight chains,
four-state simulation of the twice-patched RTL (16 control outputs known),
the clock tree (insertion 1.785 ns, skew 0.375 ns on the hand-off
extraction) and the read-back of the views. The LEF equals release 1.0's
byte for byte, and the timing models differ from release 1.1's by at most
0.1 ps in any table entry and by 2 nW of leakage.

4. Worst paths
==============

``make record-paths`` now also gives the recovery and removal checks of
each mode. On the layout and extraction of R10:

.. code-block:: text

    Setup, func mode, slow corner
    mode      slack depth    cell    wire    skew  uncert library  startpoint                          endpoint
    func      1.128     2   8.133   0.009   0.177   0.300   0.316  u_pairs.u_bank3.u_macro/A_DOUT[47]  u_pairs.rd_data3[47]/D
    func      1.140     3   8.116   0.010   0.172   0.300   0.312  u_pairs.u_bank4.u_macro/A_DOUT[41]  u_pairs.rd_data4[41]/D
    func      1.195    44   7.666   0.034  -0.174   0.300   0.339  u_p1det.fine_count[2]/Q             u_p1det.vector_x[34]/D

    Hold, every mode, fast corner
    func,capture,shift  0.119  2  0.274  0.003  -0.059  0.050  0.167  u_p1det.sample_enable/Q   u_p1det.u_sample_line.u_macro/A_MEN
    func,capture,shift  0.125  2  0.241  0.002  -0.091  0.050  0.158  u_p1dec.sram_write_q/Q    u_p1dec.u_spectrum.u_macro/A_WEN

    Recovery of the asynchronous resets, each mode, slow corner
    func      2.053    44   6.843   0.109  -0.093   0.300   0.310  u_core_reset_sync.stage2_q/Q  u_interp.est_tdata[101]/RESET_B
    shift     1.823    51   7.446   0.121   0.000   0.000   0.310  rst_n                         u_interp.est_tdata[101]/RESET_B
    capture   1.823    51   7.446   0.121   0.000   0.000   0.310  rst_n                         u_interp.est_tdata[101]/RESET_B

    Removal of the asynchronous resets, each mode, fast corner
    func      0.298     2   0.273   0.002   0.001   0.050  -0.074  u_ring.u_status_reset_sync.stage2_q/Q  u_ring.u_status_req_sync.stage1_q/RESET_B
    shift: no removal check is constrained
    capture: no removal check is constrained

The excerpt is shortened here (one to three rows a mode, port columns and
register suffixes left out). The layout tool reads the shift and capture
recovery 3 ps above sign-off's and the SRAM read paths 15 ps below it, as
the integration notes say. In shift and capture the reset pins drive the
flops directly and carry no hold requirement, so no removal check remains.
The same excerpt of R09's run gives every row above to the picosecond; no
worst path runs through the change.

5. Release 1.2
==============

A clean clone of commit 873a1e5, with ``build/`` linked to an empty folder,
ran ``make signoff THREADS=8`` (120 minutes): release 1.0 from synthesis to
GDS, its hand-off views, sign-off and own checks, then ECO 1 on that layout
and ECO 2 on ECO 1's, each with its views, sign-off and own checks. All
three layouts came out equal to those of the development tree (DEFs equal;
the ECO 2 GDS has the same size and differs only in time stamps), and the
target passed with:

.. code-block:: text

    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS psync-eco1: 33 passed; not applicable: levels
    SIGNOFF PASS psync-eco2: 33 passed; not applicable: levels

The record check of ECO 2 passed with all 18 figures within 2% of R10's.
Every own check passed on all three layouts: floorplan, scan flush,
four-state simulation, clock tree and the read-back of the views. On the
same build, ``signoff run signoff/psync_eco2.toml -j 8 --release`` gave:

.. code-block:: text

    SIGNOFF PASS psync-eco2: 33 passed; not applicable: levels

with the release bars and nothing open, both planted faults caught and the
three committed views equal to the fresh build. Commit 873a1e5 is release
1.2. Later commits change documents, run records and a configuration
comment only. The test command
(``.ci/run``, with ``THREADS=4``) passed on a clean clone of the same commit
with an empty home folder in 12 minutes, beside the release build, with
the bench of all three configurations.

The kit's extra DRC rules were run on the ECO 2 GDS of the development tree,
whose content the release GDS repeats, by a copy of the configuration with
``extra_rules = true`` and ``signoff run ... --only drc -j 4`` (79 minutes).
The main and the extra rules found no marker:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4713 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist,
                  RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

6. Not checked
==============

The first beat test and the ``car_tready`` assertion see the store and the
decode result through the ports only. The assertion skips 2 cycles after
``req_ready`` falls at a timeout and 1 cycle before a release, and counts a
decode result queued behind a detection as held a cycle late. At two of the
test's points release 1.1 takes the beat one cycle before the store is
EMPTY and still admits the symbol with the right l, which the ports cannot
tell from a store that empties a cycle earlier. The part of the 4.2 rule
that concerns the spectrum buffer is not asserted. The class search read
the units' control, not their datapaths, and its formal probes were bounded
(depth 24 to 60, reduced symbol sizes).

The twelve bench runs took 41 s together in the R10 run, which shared the
machine with the extra DRC run, and 25 to 34 s alone; the release build's
run stayed under the 40 s that the sign-off command asks for. The first
beat test's 36 points take about 0.2 s each, and the test was not
trimmed.
