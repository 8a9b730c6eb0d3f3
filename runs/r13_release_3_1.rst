.. ===========================================================================
.. r13_release_3_1.rst : release 3.1, P2 numbering mended, new layout
.. ===========================================================================

================================================
R13 Release 3.1
================================================

Release 3.1 mends the numbering of P2 symbols (design review F18) and is
laid out again from the mended RTL with the flow of release 3.0. The layout
of this record was built with ``make final`` and ``make eco-metal`` (8
threads) and judged by a sign-off run of each configuration
(``build/signoff/full`` and ``build/signoff/metal``, with ``--record``).
Section 7 gives the release run from a clean checkout.

1. Defect
=========

Release 3.0 advanced the P2 symbol count only for a symbol whose code was
good and that had room in the frame. A 1K to 4K symbol with the extended
bit has a P2 code but is malformed, and a symbol past its own size's
N\ :sub:`P2` is dropped, so neither took an l, and the next admitted symbol
stripped its pilots with the PN bit of the symbol before. Its estimates came
out negated wherever the two bits differ. The same grouping of the extended
bit with code 7 left ``p2_dropped`` clear for a 1K to 4K symbol with the
extended bit while no result was held.

The front end now counts every first beat with a P2 code (1 to 6, either
value of the extended bit) that is taken while a result is held, and the
count stops at 16, above every N\ :sub:`P2`, so it cannot wrap back into the
admitted range. Admission is still by l below the symbol's own
N\ :sub:`P2`, and the symbol with the extended bit counts for ``p2_dropped``
like any P2 symbol and stays malformed (specification 6.5). The model's
numbering already counted this way. The RTL change is confined to
``psync_p2fe.sv``.

The new generated case ``p2_numbering`` (section 1 of the verification
notes) failed on release 3.0 and passes on 3.1, with and without stalls:

.. code-block:: text

    release 3.0:
        BENCH FAIL estimate beat 0 (request 0, beat 0) differs: tlast 0 expected 0
        (test p2_numbering, cycle 10496)
    release 3.1:
        BENCH PASS   (91,475 cycles; with +stall=1 +seed=6, 100,658 cycles)

Cut into its parts in a scratch copy, each part fails on release 3.0 on its
own (2K frame: estimates of l = 4; 4K frame: status 0000 where 0001 is due
after the symbol one too many; mixed sizes: estimates of the 1K symbol at
l = 2; no result held: status 0004 for 0005; 32 numbered symbols: 0044 for
0045), and mutants of the mended RTL that wrap the count or count code 7
fail it too. The planted fault ``p2_numbering_3p0`` puts release 3.0's front
end back and must fail the ``p2_numbering`` run.

2. The testbench's ring run
===========================

The testbench's ``ring`` run ends with malformed symbols and expects
status 0004 (``car_error`` alone) for a 1K P2 symbol with the extended bit
while no decode result is held. Specification 6.5 gives 0005, and the
mended design sets it, so the run fails there and stops:

.. code-block:: text

    FAIL  bench   fail run/test=ring: BENCH FAIL status 0000 and 0005 after 1K P2 with
          the extended bit, expected 0004 once (test ring, cycle 183313)
    ERROR coverage  run test=ring of psync_tb does not pass
    ERROR mutants   with no mutant on, run test=ring of psync_tb does not pass
    FAIL  gatesim   synth/test=ring and final/test=ring, from every start

The testbench cannot be changed here, so the run, its repeats on both
netlists and the coverage and mutant checks stand in ``tb/pending``.
``make check-ring-tail`` runs a copy of the testbench with that one
expected status changed to 0005, which passes and
reaches the rest of the ring run's tail (the other malformed symbols, both
resets in a transfer, the detection on silent input of finding F16 and the
fresh configuration after a core reset). Its self-test fails it on release
3.0's front end. The planted fault ``zero_vector_turns``, which only that
tail catches, now names this check. Sign-off's bench, coverage and mutant
checks were also run on a scratch copy of the project with the changed
status (not a sign-off result): all sixteen bench runs pass, coverage 99.7%
of lines and 98.8% of branches, mutants 29 of 30 and 15 of 20 with the
survivors of release 3.0 (verification notes, section 3).

The bench takes twelve runs, so ``p2_numbering`` takes the place of
``stalls +seed=1``, which moves with ``p2_numbering +stall=1 +seed=6`` to an
extra bench of the sign-off configuration. Sign-off's coverage and mutant
checks run them, and its bench check, gate-level runs and a release run do
not.

3. Layout
=========

The block was laid out again from the mended RTL. The stage margins passed
at placement, clock tree and routing, global routing ended without
overflow, and the rehearsal's base was built the same way from the mended
RTL with findings F13 and F14 put back. That base showed two faults of the
clock tree stage, both mended in ``flow/cts_post.tcl`` without a change to
the block's layout (its clock tree, global and detailed route DEFs came out
byte-equal with the mended script):

- No tree net put pair bank 2's SRAM clock pin 0.10 to 0.30 ns ahead of its
  readers without spreading the registers, and the stage stopped. The pin
  now falls back to the net that leaves it latest ahead of its readers
  within the spread bound, and says so.
- Sign-off found the clock root over the capacitance limit on that base:

  .. code-block:: text

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst core_clk_root/X
           314.7 fF (at most 300)

  The root drives the first level across the die on the trunk's
  double-width rule, and sign-off read that net 18 to 31% above the stage's
  placement estimate (block 0.213 pF estimated, 279.5 fF by sign-off; base
  0.266 pF, 314.7 fF). A root net estimated above 0.225 pF now gives its
  loads east of the root to a second root buffer beside it, fed from the
  same trunk net. On the base it split 0.276 pF into 0.153 and 0.122 pF,
  and bank 2 then found a net in its window without the fallback. The
  block's root net, 0.220 pF, is not split.

4. Before and after
===================

The following table compares release 3.0 (run R12) with release 3.1 (this
run). Sign-off figures come from the sign-off command, the trees and clock
from the project's checks, and the paths from ``make record-paths``.

=================================== ========================== ==========================
Figure                              R12 (release 3.0)          R13 (release 3.1)
=================================== ========================== ==========================
Power, workload (sign-off)          16.55 mW                   16.53 mW
  sequential                        5.86 mW                    5.83 mW
  clock tree and gates              4.64 mW                    4.67 mW
  SRAMs (sign-off)                  2.93 mW                    2.93 mW
  combinational                     3.12 mW                    3.11 mW
  leakage                           0.017 mW                   0.017 mW
Synthesized cells (sign-off count)  37,488                     37,828
Cell area                           846,813 um2                858,574 um2
Wire length                         2.62 m                     2.58 m
Setup, func, slow                   +1.049 ns                  +1.169 ns
Hold, every mode, fast              +0.123 ns                  +0.138 ns
Recovery, func, slow                +7.246 ns                  +7.305 ns
Recovery, shift and capture, slow   +4.773 ns                  +5.031 ns
Removal, func, fast                 +0.292 ns                  +0.343 ns
Removal, shift and capture, fast    +0.281 ns                  +0.326 ns
Insertion and skew (own check)      2.103 ns, 0.492 ns         2.152 ns, 0.365 ns
Insertion and skew (sign-off)       1.984 ns, 0.271 ns         1.989 ns, 0.320 ns
Worst gate enable slack, slow       1.576 ns                   1.598 ns
Clock root load (sign-off)          within 300 fF              279.5 fF
Core and ring reset trees           7 levels 1.258 ns, 3       7 levels 1.218 ns, 3
                                    levels 0.648 ns            levels 0.625 ns
Spare groups, farthest cell         83                         79, 181.9 um
Static IR drop                      0.183%                     0.171%
DRC, LVS, antennas                  clean                      clean
Coverage, lines and branches        99.75%, 98.77%             not run by sign-off (section
                                                               2); scratch copy 99.7%, 98.8%
Mutants, all and control            96.7%, 75%                 not run by sign-off (section
                                                               2); scratch copy 96.7%, 75%
=================================== ========================== ==========================

The setup and hold figures of the table are sign-off's. The layout tool,
on sign-off's extraction, gives the worst paths below.

5. Worst paths
==============

``make record-paths RECORD_RUN=build/signoff/full`` gave the following.

.. code-block:: text

    Setup, func mode, slow corner
    func      1.159     2   7.871   0.015  -0.036   0.300   0.328   0.000  u_pairs.u_bank2.u_macro/A_DOUT[1]   u_pairs.rd_data2[1]$_DFF_P_/D
    Hold, every mode, fast corner
    shift,func,capture   0.127   1   0.203   0.001   0.028   0.050   0.000   0.000  u_interp.est_tdata[48]$_DFF_PP0_/Q   est_tdata[48]
    Recovery, slow corner
    func      7.305     8   1.651   0.121  -0.092   0.300   0.239   0.000  u_core_reset_sync.stage2_q$_DFF_PN0_/Q  u_p2fe.beat_tag[0]$_DFF_PP0_/RESET_B
    shift     5.031    14   2.157   0.167  -2.096   0.000   0.250   0.000  rst_n       u_interp.est_tdata[171]$_DFF_PP0_/RESET_B
    capture   5.031    14   2.157   0.167  -2.096   0.000   0.250   0.000  rst_n       u_interp.est_tdata[171]$_DFF_PP0_/RESET_B
    Removal, fast corner
    func      0.343     2   0.325   0.003   0.011   0.050  -0.075   0.000  u_ring.u_status_reset_sync.stage2_q$_DFF_PN0_/Q  u_ring.status_ack$_DFF_PN0_/RESET_B
    shift     0.326     6   0.305   0.037   0.034   0.050  -0.067   0.000  rst_n       u_ring.u_status_reset_sync.stage1_q$_DFF_PN0_/RESET_B
    capture   0.326     6   0.305   0.037   0.034   0.050  -0.067   0.000  rst_n       u_ring.u_status_reset_sync.stage1_q$_DFF_PN0_/RESET_B

The worst setup path is still an SRAM read into its read register. The
worst hold is now an estimate output against its port budget.
``r13_routed.png`` and ``r13_clock.png`` beside this record show the
layout and its clock tree.

6. Metal-only rehearsal
=======================

``make eco-metal`` rebuilt the rehearsal on 3.1: the scratch base from the
mended RTL with findings F13 and F14 put back (section 3 for its clock
tree), fixed on spare cells in metal alone.

.. code-block:: text

    eco_spares: _63458_ (sg13g2_or2_1) built as nor2 + inv
    eco_spares: 7 spares taken of 2029
    eco: 10 spares used, 0 inverters reused, 29 nets with changed pins rerouted, 0 other nets moved by the router
    no tap           scan_mode_port15704 keeps a wire of 1178 um, no spare buffer near scan_mode_port15768

The decoder's ``buffer_free`` flag now needs a nor4 and an or2 (built from
a nor2 and an inverter), because its cone stops at nets that other
registers already read; in release 3.0 it took 69 gates. The ring's side of
the status handshake takes the two ring spare flops, a mux2 and an and2, as
before, and three spare buffers tap existing nets far from the
new gates (the core reset trunk and two logic nets). Sign-off of
``signoff/psync_metal.toml`` held every frozen item (base layers, ports,
pins, pin order, outline, clock tree, TopVia1 to TopMetal2), with no cell
added, removed, moved or resized, 29 nets rerouted against the goal of 29,
equivalence of all 6,247 registers and 296 outputs with the release
synthesis, func setup +1.221 ns and hold +0.130 ns, and the capacitance
limit met after the root split of section 3. It stands open on the same
testbench items as the block. ``make metal-checks`` passed (scan flush
through every chain, clock insertion 2.040 ns, skew 0.441 ns).
``r13_metal_zoom.png`` marks the spares and rerouted nets near the ring.

7. Release run
==============

The release is commit 407da71. A clean clone of it, with ``build/`` on an
empty folder, was built with ``make signoff`` (sequential, 8 threads, 43
minutes, exit status 0):

.. code-block:: text

    SIGNOFF OPEN psync (not signed off): 28 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, levels
    SIGNOFF OPEN psync-metal (not signed off): 27 passed; open: bench, coverage, mutants,
        gatesim; not applicable: rebuilt, levels, faults

Every check that is open is a row of ``tb/pending`` (section 2), and every
project check passed: floorplan and placement, scan flush through every
chain of both layouts, unknown control outputs, clock tree of both layouts,
request rate, P1 patterns, the ring run's stand-in, reset trees, views and
spares. Both final DEFs were byte-equal to those of the development tree
(block 72e892a5, rehearsal a8e2e7f6), so the figures of sections 4 to 6
are those of the release. Sign-off's record check compared the run with
``runs/signoff.csv`` and passed.

``signoff run signoff/psync.toml --release`` on the same build (12
minutes) applies the release bars, under which an open item fails:

.. code-block:: text

    SIGNOFF FAIL psync (not signed off): 28 passed; failed: bench, coverage, mutants,
        gatesim; not applicable: frozen, levels

Every failure is the ``ring`` run of section 2, so release 3.1 is handed
off from this database as not signed off.

The kit's extra DRC rules, which the configuration leaves out above 10,000
cells, ran on the same GDS with a temporary copy of the configuration that
sets ``extra_rules`` (``--only drc -j 4``, 32 minutes, not committed):
PASS, 3 of 3 items.

``make rebuild-v3.0`` rebuilt release 3.0 from its own commit beside these
runs (29 minutes of its sign-off after the layouts): both final DEFs were
equal to run R12's (block 719ccbf4, rehearsal 6ae12966), and its sign-off
gave ``SIGNOFF PASS psync: 31 passed; not applicable: lock, frozen,
levels`` and ``SIGNOFF PASS psync-metal: 30 passed``, with every check of
the project passing. The lock check is not applicable in a folder under
``build/``.

Continuous integration (``.ci/run`` with an empty home folder) passed on a
clean clone of f6e7d79, the documents' commit after the release, in 2
minutes 38 seconds: the model's tests, the request rate, P1 pattern and
ring run stand-in benches with their self-tests, sign-off's lock, design,
bench, coverage and mutant checks (open on the ``tb/pending`` rows), the
flow through placement with its checks, equivalence of the placed netlist
(equivalent) and the early sign-off checks.

8. Open and not checked
=======================

- The testbench's ``ring`` run, and sign-off's coverage, mutant and
  gate-level checks that need it, stay open (section 2).
- The other items of run record R12, section 11, stand: bench time,
  mutant arguments by reading, sign-off's SRAM power count, gated
  registers with a non-zero reset loaded before use by reading, unit-level
  gates left for the derivative, and what the integration notes, section
  8, list as not checked by the block's sign-off.
- The figures of the documents' port rules that came from measurements at
  release 3.0's ports (interface 4.4 and specification 6.5, the detection
  against the first beat) were not measured again on 3.1; the RTL behind
  them did not change.
