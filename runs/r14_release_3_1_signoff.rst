.. ===========================================================================
.. r14_release_3_1_signoff.rst : release 3.1 signed off with the corrected ring run
.. ===========================================================================

================================================
R14 Release 3.1 sign-off
================================================

Run R13 laid out release 3.1 and left it open on one expectation of the
testbench: its ``ring`` run wanted status 0004 for a 1K P2 symbol with the
extended bit while no decode result is held, where specification 6.5 and
interface 2.1 give 0005. This run takes the testbench with that expectation
corrected, removes what stood in for it, and signs off the layout of run
R13 unchanged. No RTL, constraint, flow or layout file changed between the
two runs.

1. Change
=========

Commit 6664c35:

- ``tb/psync_tb.sv``: the ring run's malformed tail expects 16'h0005 for
  "1K P2 with the extended bit" (``car_tuser`` 0x19, 214 beats); nothing
  else changed. ``tests/cases/README.rst`` gives ``p2_dropped`` beside
  ``car_error`` for that symbol and lists ``p2_numbering`` with its runs.
- ``tb/pending`` removed: its five rows (bench ``ring``, coverage,
  mutants, gate-level ``ring`` on the synthesized and the final netlist)
  close with the run.
- The stand-in of run R13 removed: ``make check-ring-tail``, its self-test,
  its patch and its calls from ``make ci`` and ``make signoff``.
- The planted fault ``zero_vector_turns`` (finding F16) names the bench's
  ``ring`` run again.

The corrected run is itself the test that fails before the mend. With
the planted fault ``p2_numbering_3p0`` (release 3.0's front end) applied to
a scratch copy, sign-off's bench check (``--only bench``) failed two runs
of twelve:

.. code-block:: text

    fail run/test=ring: BENCH FAIL status 0000 and 0004 after 1K P2 with the extended
         bit, expected 0005 once (test ring, cycle 183313)
    fail run/test=p2_numbering: BENCH FAIL estimate beat 0 (request 0, beat 0) differs
         (test p2_numbering, cycle 10496)

2. Release run
==============

The release is commit 6664c35. A clean clone of it, with ``build/`` on an
empty folder, was built with ``make signoff`` (8 threads, 70 minutes, exit
status 0; for its first 15 minutes a sign-off run of the function checks
shared the machine):

.. code-block:: text

    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS psync-metal: 31 passed; not applicable: rebuilt, levels, faults

Every project check passed on both layouts: floorplan and placement, scan
flush through every chain, unknown control outputs, clock tree, request
rate, P1 patterns, reset trees, views and spares. Both final DEFs are
byte-equal to run R13's (block 72e892a5, rehearsal a8e2e7f6), so the layout
figures of run record R13, sections 4 to 6, are those of this release, and
sign-off's figures came out equal to R13's (func setup +1.169 ns, hold
+0.138 ns, power 16.53 mW, IR drop 0.171%; rehearsal +1.221 ns and
+0.130 ns). ``make record-paths`` and ``make power-analysis`` on this run
gave R13's figures again: recovery +7.305 ns and removal +0.343 ns (func),
and 23.3 mW with the SRAMs counted by access (9.70 mW for sign-off's
2.93 mW). The record check compared the run with ``runs/signoff.csv``
and passed (18 of 18 items), so the rows were not renewed.

The function checks of the block's run:

.. code-block:: text

    PASS  bench        16 of 16 items passed    (twelve runs, ring among them)
    PASS  coverage     lines 99.7%, branches 98.8%
    PASS  mutants      all 29 of 30 (96.7%), control 15 of 20 (75.0%)
    PASS  gatesim      24 of 24 items passed    (twelve runs on each netlist)
    PASS  faults       18 planted faults caught; zero_vector_turns by
                       bench:run/test=ring ("frequency word moved by a
                       detection on silent input")

The mutant survivors are those of run R13's scratch copy (9, 92, 93, 96,
106, 108), argued in the verification notes, section 3.

``signoff run signoff/psync.toml --release -j 8`` on the same build (32
minutes), under the release bars, where nothing may be open:

.. code-block:: text

    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels

3. Bench time
=============

The twelve runs were timed on an idle machine (load below 1 before each
run) with sign-off's bench check alone, one run after another
(``--only bench -j 1``), before the release run started. The figure is the
check's ``rtl_simulation_s``, the sum of the simulator's wall times:

=============================================== ==========================
Tree                                            Twelve runs
=============================================== ==========================
Release 3.1 (RTL and testbench of 6664c35)      39.8 s, 37.8 s, 37.1 s
Release 3.0 (commit 09c68d2)                    37.7 s
=============================================== ==========================

``ring_reset`` takes 15.1 to 17.0 s of it and ``review`` 9.3 to 9.6 s.
The target of under 30 s is missed, as in release 3.0. The sign-off runs
of this record, which shared the machine, gave 54.2 s (block) and 48.6 s
(rehearsal).

4. Continuous integration
=========================

Continuous integration (``.ci/run`` with an empty home folder) passed on a
clean clone of 7c44afe, the documents' commit after the release, in 10
minutes 8 seconds: the model's tests, the request rate and P1 pattern
benches with their self-tests, sign-off's lock, design, bench, coverage
and mutant checks (all five PASS, ``SIGNOFF PARTIAL`` for the checks left
out), the flow through placement with its checks, equivalence of the
placed netlist (equivalent) and the early sign-off checks.

5. Open and not checked
=======================

- Bench time: missed (section 3).
- The other items of run record R12, section 11, stand: mutant arguments
  by reading, sign-off's SRAM power count, gated registers with a non-zero
  reset loaded before use by reading, unit-level gates left for the
  derivative, and what the integration notes, section 8, list as not
  checked by the block's sign-off.
- The kit's extra DRC rules were not run again; they ran clean on the same
  layout in run R13 (section 7 of its record).
