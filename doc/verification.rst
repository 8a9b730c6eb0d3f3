.. ===========================================================================
.. verification.rst : testbench runs, mutants and what is not checked
.. ===========================================================================

==================================
Puckerbrush-PSYNC verification
==================================

1. Testbench
============

The top-level testbench (``tb/psync_tb.sv``) was written from the
specification by an author who did not write the RTL. It checks every output
stream exactly and in order against the model's vectors in ``tests/cases/``,
and holds the port rules as assertions in every run: no ready in reset or in
the first cycle after it, every core output but ``scan_out`` zero in reset,
valid and data held until ready, samples at least 8 cycles apart, the
request latency of at most 10 cycles while ``est_tready`` is high, and no
request accepted behind a flagged request for the stored symbol (its tag
equal to that of the last P2 symbol taken) until the next P2 symbol's
``car_tlast`` has been taken.

For the carrier port the testbench holds both halves of the rule of interface
specification 4.2 and 4.3 between symbols. First, ``car_tready`` stays low
from the last beat of a part A of 256 beats until two cycles before the
``p1_stb`` of its decode result, because the decoder holds the spectrum
buffer until the result has passed to the P2 front end. The result queue and
the output register stand between that pass and ``p1_stb``, and the
interface does not time them, so the last two cycles are not judged. Second,
``car_tready`` is never high while the pair store is READY and a decode
result is held (finding F14). The ports show both only in
part, so the assertion flags a cycle only where both are certain. The store
counts as READY in a cycle with ``req_ready`` high. It also counts as READY
up to cycle f + n + 2 after a request of n beats taken in cycle f, where the
case expects every beat from the store and the last one is not zero, so that
no timeout can cut it. The read of that last beat issues no earlier
(specification 8.2), and the release waits for it. A decode result leaves on
``p1_stb`` two cycles after the decoder passes it to the P2 front end
(measured on the RTL), so it counts as held from the cycle before its
``p1_stb`` until two cycles before the ``p1_stb`` of the next detection or
failed decode.
Each cycle is judged two cycles late, once those strobes are known.

The runs are listed in the following table.

================================ ===================================================================
Run                              Adds
================================ ===================================================================
``workload``                     P1, part A, a 32K extended MISO P2 symbol and a sweep of every
                                 carrier; prints the three FIGURE lines
``core_reset``                   core resets in mid-P1, between P1 and P2, in mid-P2 and mid-request
``core_reset +stall=1 +seed=3``  the same under stalls
``ring_reset``                   ring resets during transfers; core traffic and configuration kept;
                                 both resets swept across both ring transfers (finding F13,
                                 section 2)
``ring``                         readback, sticky status, malformed symbols, clamps, a detection and
                                 a decode result in one cycle, both resets during a transfer, a
                                 detection on silent input with the loop on (finding F16)
``sizes +seed=2``                1K to 32K in both carrier modes, offsets 0, 3 and -64, top edges,
                                 back-to-back 1K symbols with long flagged requests
``sizes +stall=1 +seed=4``       the same under full stalls
``p1offsets``                    P1 at integer offsets 0, 3 and -64 and fractions 0 and +-0.4
``protocol``                     P2 with no result, reserved codes, short part A, a request above
                                 K\ :sub:`max`, store timeouts, a one-beat and a three-beat P2 symbol
``protocol +stall=1 +seed=5``    the same under stalls
``p2_numbering``                 P2 numbering in 1K, 2K and 4K frames and across sizes: 1K to 4K
                                 symbols with the extended bit (malformed, yet numbered), symbols
                                 past their own N\ :sub:`P2`, code 7 and part A with the extended
                                 bit (not numbered), 32 numbered symbols after one decode, and the
                                 same symbols with no result held, with a status read after each
``review``                       seven directed tests of the pair store, the ring and the core reset,
                                 then the first beat after a decode result (finding F14, section 2)
================================ ===================================================================

The review findings map to these runs as ``doc/design_review.rst`` gives.

The bench takes at most twelve runs, so two more stand in the sign-off
configuration as an extra bench: ``stalls +seed=1``, the workload under
random gaps on every valid and back-pressure on every ready, and
``p2_numbering +stall=1 +seed=6``. Sign-off's coverage and mutant checks run
them, its bench check and its gate-level runs do not, and a release run
leaves them out.

The twelve runs are meant to take less than 30 s together. Most of it goes to
two sweeps whose length is set by the design. Every core reset point of the
``ring_reset`` sweep that checks the configuration waits about 9,000 cycles
for a detection on zero samples (512 cycles of line clearing and 1,024
samples of 8 cycles). Every decoded point of the first beat test needs a
detection to clear its result, and detections on zero samples come at most
once in 3,072 samples (24,576 cycles), so its 27 detections take 664,000 of
its 688,000 cycles. The testbench moves ``rst_n`` and checks ``ring_sdo`` a
quarter period after a clock edge only in the cycles where that matters,
because every extra time step makes the simulator evaluate the whole design.

The twelve runs of release 3.1 were timed on an idle machine with
sign-off's bench check alone, one run after another (``--only bench -j 1``,
signoff 1.6d), three times: 39.8 s, 37.8 s and 37.1 s (its figure
``rtl_simulation_s``, the sum of the simulator's wall times). The second of
the three gave the following times per run.

=================================== ========
Run                                 Time
=================================== ========
``workload``                        0.61 s
``core_reset``                      1.04 s
``core_reset +stall=1 +seed=3``     1.03 s
``ring_reset``                      15.22 s
``ring``                            2.37 s
``sizes +seed=2``                   0.96 s
``sizes +stall=1 +seed=4``          1.10 s
``p1offsets``                       3.79 s
``protocol``                        0.57 s
``protocol +stall=1 +seed=5``       0.58 s
``p2_numbering``                    0.94 s
``review``                          9.60 s
Total                               37.8 s
=================================== ========

The twelve runs of release 3.0 took 37.7 s on the same machine in the same
way. The target of 30 s is missed. The gated RTL of release 3.0 costs the
simulator about a fifth more than release 2.0's, whose twelve runs took
29.1 s under a load of 13 to 16 on 15 cores.

The issue rate of back-to-back requests (specification 8.2, finding F17) is
checked by a unit bench of its own, ``tb/psync_request_rate_tb.sv``, which
``make check-request-rate`` runs with the simulator in CI in about a second.
It drives the pair store and the interpolator, wired as in the block, with
the store filled through its write port and READY, ``est_tready`` high, and
``req_valid`` held high through each burst of six requests of 1, 2, 3, 4, 5,
8, 64 and 256 beats. The spacing of the handshakes, of the cycles with a bank
enable and of the estimate beats, and ``est_tlast`` on the last beat of each
request, are held to the stated rate. Its smallest handshake spacing, 3
cycles, is a parameter of the bench and can be set with ``+min_spacing``.
The first interval of a burst is only held to at most the rate (section 8.2
of the specification). ``make check-request-rate-selftest`` requires the
bench to fail with a spacing of 1, the rate stated up to release 2.0, and
with 4. The bench does not check estimate values, stalls of ``est_tready``
or requests above K\ :sub:`max`, which read no bank.

The P1 decoder has a unit bench of its own for the S2 patterns,
``tb/psync_p1_patterns_tb.sv``, which ``make check-p1-patterns`` runs in CI in
about 5 s. It sends 33 part A spectra straight into the decoder, each S2
pattern at 20 dB and at 2 dB with S1 stepped through its eight values and
the offset at both ends of its range and drawn between, and one spectrum of
noise alone, and compares every result word and its success flag with the
model's (vectors in ``tests/p1_patterns/``, written by
``model/gen_p1_patterns.py``). The noisy set spreads the match counts over
their low bits. ``make check-p1-patterns-selftest`` requires it to fail on a
copy of the decoder whose match count of pattern 11 holds bit 2 at zero
(mutant 93 of section 3). It does not check the decoder's timing against the
front end, aborts or resets, which the top-level runs cover.

2. Directed tests
=================

The ``review`` run holds one test for each of seven rules of the interface
specification (sections 3, 4.3, 4.4 and 4.6), with a store timeout of 1 x 1,024
cycles and without random stalls. Each rule is listed in the following table
with what the testbench checks at the ports.

==================== ================================================ ================================================
Rule                 Traffic                                          Checked
==================== ================================================ ================================================
Release hold         flagged request of 214 beats for symbol n,       the next request is taken only after the
(4.3)                request for n + 1 offered right behind it        ``car_tlast`` of n + 1, and is answered from
                                                                      n + 1
Timeout cut (4.3)    request of 214 beats taken as n becomes READY,   n + 1 is taken while ``est_tready`` is still
                     ``est_tready`` low for 1,500 cycles              low, its first beat at most 7 cycles after the
                                                                      timeout is due, the request's beats are the
                                                                      model's up to some beat and zero after it, with
                                                                      at least one zero, and ``store_timeout_hit`` is
                                                                      set
Late requests        n times out, two late requests for n (one        the late requests give zeros, n + 1's requests
(4.3, 4.4)           flagged) are taken in n + 1's READY, then        are answered from n + 1 and release it (no
                     n + 1's own requests                             second timeout), ``req_stale`` is set
Last pilot pair      flat MISO channel at every size and carrier      estimates over K\ :sub:`max` - 6 to
(specification 6.3)  mode, no noise                                   K\ :sub:`max` within 1 of level x
                                                                      A\ :sub:`P2` x H, zero above, computed from
                                                                      the channel and not from the model
Ring reset in a      27 ring resets from 0 to 120 ns after the        the READY time of the next symbol matches the
transfer (4.6)       update edge, 2 ns apart from 30 to 70 ns         timeout of the old word or of the new one, and
                                                                      the sweep shows both
Update after a       ``p1_thresh`` 0xFFFF and the loop off, a ring    the P1 result and the derotated samples after
ring reset (3, 4.6)  reset alone, an update without a shift, then a   it are the model's with the reset configuration
                     P1 at offset 0.3 through the samples             (a threshold of 0, 0x00FF, 0x0101 or 0xFFFF, or
                                                                      the loop off, changes them), and
                                                                      ``p1_detected`` is set
Cut symbol (4.6)     core reset after 10 beats of part A, the other   no decode result, ``car_error`` and
                     246 after it with ``car_tlast``                  ``core_reset`` set, then a new P1 and its part A
                                                                      decode as usual
First beat after a   a P2 symbol held READY, a detection, a decode,   each decoded symbol is admitted with l = 0, its
decode result (4.2,  and the next P2 symbol offered from 5 cycles     estimates and the next symbol's (l = 1) are the
4.3, specification   before to 2 after the decode result's            model's, ``p2_dropped`` is set only after a
6.5)                 ``p1_stb``, while a release or a timeout frees   failed decode, and ``car_tready`` keeps the rule
                     the store near it (36 points)                    of section 1
==================== ================================================ ================================================

The first beat after the timeout cut is bounded from the interface
specification. READY lasts ``store_timeout`` x 1,024 + 2 cycles from at most
the first cycle of ``req_ready``, the banks return at most 4 cycles after it
ends, and ``car_tready`` is driven from a register, which gives 7 cycles
after the timeout is due. The RTL takes the beat after 3.

Each test was seen to fail once on a bad design. The timeout cut and late
request tests fail on the RTL before tags and zero answers were added: the
next symbol waits for ``est_tready``, and a late request is answered from the
next symbol. The other five fail on a copy of the RTL with one small change
each, as listed below. The first change puts back the chain's reset value
from before finding F5 was fixed. In that run the readback after a ring reset
was checked against zero, as that RTL gives, since every run otherwise stops
at the readback first.

============================================== ===================================================================
Change                                         Testbench message
============================================== ===================================================================
Chain cleared by the ring reset                P1 result 10 is 4003d0b8fa, expected 400a574d2a (m\ :sub:`best`
                                               976 from a threshold of 0, against 2,647)
Hold after a flagged request lasts one cycle   request 1 accepted behind a flagged request before the next P2
                                               symbol was taken
Last pair takes K\ :sub:`max` - 3 less         estimate beat 0 (request 0, beat 0) differs, at 8K carriers 6,811
K\ :sub:`max`                                  to 6,813
Crossing word cleared by the ring reset        store still READY after 2065 cycles, beyond the timeout of
                                               either word (reset 50 ns after the update)
Symbol state kept through a core reset         status read 0 is 0080, expected 0084
============================================== ===================================================================

The first beat test runs after the seven, in a case of its own
(``first_beat``), and covers finding F14. Its 36 points move the release
request from 10 cycles to 1 cycle before the decode result's ``p1_stb``, and
the timeout from 8 cycles before to 1 cycle after it, so that the store
becomes EMPTY from before the decoder's report to a few cycles after the
result is held. On the RTL of release 1.1 the review run stops at the second
point with "car_tready high between symbols in cycle 298214 before request 3
of cycle 298211 can have released the store, while the decode result of cycle
298215 is held". Its 27 groups of points, each run alone on that RTL, failed
15 times: 14 at the assertion, and 11 in a copy of the testbench without it,
at the test's own checks, such as "P2 symbol after the decode result of point
1 not admitted: its first beat was taken at P-1 and the store is not READY 64
cycles after its last beat". In 10 of the other groups the store is EMPTY by
the first cycle in which the result is held. In the last two (release request
taken 5 cycles, and timeout due 3 cycles, before ``p1_stb``) release 1.1
takes the beat one cycle before the store is EMPTY but still admits the
symbol with the right l, which the ports cannot tell from a store that is
EMPTY one cycle earlier. The fault ``p2_ready_1p1`` puts back the decoder of
release 1.1, which is the whole RTL change of ECO 2, and fails with the same
message. The fault ``p2_ready_late`` lets the P2 front end of
release 2.0 see the decode result one cycle late, which moves the early
``car_tready`` to the cycle of ``p1_stb``. The review run then fails at the
21st point (release request taken 3 cycles before ``p1_stb``) with "car_tready
high between symbols in cycle 608393 before request 94 of cycle 608390 can
have released the store, while the decode result of cycle 608393 is held".

The ``ring_reset`` run ends with a sweep of each reset across both ring
transfers (interface specification 4.6, finding F13). A one-beat symbol with a
reserved code
starts a status transfer, since it sets ``car_error``, and an update without a
shift starts a configuration transfer. ``rst_n`` is held low for 2 cycles at
even offsets, and at odd offsets for 3, 5, 7 or 9 cycles by phase, so that its
release falls on each side of a ``ring_clk`` edge. ``ring_rst_n`` is held low
for 1 to 2 ring cycles. The reset falls a quarter core period
after a ``core_clk`` edge, every cycle from 0 to 28 cycles after the symbol is
taken or from 0 to 25 cycles after the update edge, so that it meets each
transfer from before its request until both sides are idle. Each offset is
taken at four phases of ``ring_clk``, which the testbench sets by stretching
one low phase of the ring clock, so that the first ring edge follows the symbol
by 2.5, 14.2, 25.9 or 37.6 ns. Every point makes an access in the first cycle
after its reset: a sample after ``rst_n``, and an update after ``ring_rst_n``,
which must be ignored. The sweeps are listed in the following table.

============== ============= ====== ==============================================================
Reset          Transfer      Points Checked after each point
============== ============= ====== ==============================================================
``rst_n``      status        116    zero samples give the detection at sample 1023, which only
                                    ``p1_thresh`` 0 gives, and the next status read has
                                    ``core_reset``, with or without ``car_error``
``rst_n``      configuration 104    the status read has ``core_reset``, and at every fourth
                                    offset of a phase (each offset at one phase) the zero
                                    samples give the detection
``ring_rst_n`` status        116    constant samples give no detection while ``p1_thresh``
                                    0xFFFF is kept, and a later ``p2_dropped`` is read, with or
                                    without ``car_error``
``ring_rst_n`` configuration 104    as for the status transfer, without ``car_error``
============== ============= ====== ==============================================================

The zero samples take about 9,000 cycles, which is why only a quarter of the
core resets in the configuration transfer are followed by them. From sample 964
on, the constant samples hold the metric above 833,000, far above the reset
threshold and below 0xFFFF x 1,024, so any word that the core takes with a
threshold up to 0x032D, even for one sample, gives a detection. After the last
ring reset an update with ``p1_thresh`` 0 must give a detection on the constant
samples.

A core reset in the ring's take cycle may leave the events of the status
word in transit gathered or not (specification section 9). The sweep counts
the core resets in the status transfer after which ``car_error`` was read and
those after which it was not, and fails unless both occur. The RTL gives 62
and 54. Which point holds the take cycle is not visible at the ports.

The sweep fails on the RTL of release 1.0 (finding F13) and passes on that of
release 2.0. On release 1.0 the ``ring_reset`` run ends with "no detection on zero
samples after a core reset 5 cycles into the status transfer, ring phase 0: the
core kept the reset p1_thresh". A copy of the testbench that reports every
point and goes on, with rst_n pulses of 2 cycles at every offset, found 8 of
the 116 core resets in the status transfer with
``core_reset`` clear and the reset threshold in use, at two adjacent offsets in
each phase (5 and 6 cycles after the symbol at phase 0, 8 and 9 at phase 2).

The checks after the ring resets were seen to fail on three copies of the RTL
of release 1.1 with one change each: the ring sends its reset configuration after a
ring reset, the core starts no status transfer once it has seen the ring in
reset, and an update after a ring reset starts no transfer until a core reset
is reported. Those runs used a copy of the testbench that runs the sweep alone,
because the earlier tests of the run stop at each of these changes first. The
windows were set from a run with a probe inside the design, outside the
testbench. On the RTL of release 1.1 the status transfer is idle 25 to 28 cycles
after the symbol, depending on the phase, and the configuration transfer 25
cycles after the update edge.

The sweep reads the configuration through ``p1_thresh`` alone. A ring reset
that left a threshold above 0x032D in the core would pass, and an update is
seen to reach the core only once, after the last ring reset. The simulation
resolves every synchronizer stage at once, so the sweep finds faults of order
between the two handshakes, and none of metastability.

Finding F16 is tested in the ``ring`` run. The ring holds ``p1_thresh`` 0 with
the loop on, and a core reset is followed by 1,100 zero samples and 64 samples
of a tone (I = 1,000, Q = -600). The zero samples give a detection at sample
1023 with a zero correlation vector, which must report sample 0 and theta 0.
F then keeps its reset value of zero, and every sample of the tone must leave
the derotator as at phase 0, which for these values is the sample itself. On
the RTL of release 1.2 the run stops at the first sample of the tone with
"frequency word moved by a detection on silent input: sample 0 after it left
as 42fe34, expected 3e8da8 at phase 0". That detection has theta -18,182 and
loads F with -1,163,648, and the zero samples after it have already turned
the phase. The other detections on zero samples (the fresh configuration
after a core reset in the ``ring`` run, and the core resets of the
``ring_reset`` sweep) expect theta 0 as well, and the first beat case takes
its detections from the corrected model.

The checks added for release 2.0 were each seen to fail on a copy of the RTL
of release 2.0 with one change. Part A now carries a tag (the last P2 tag
plus 8, which no request names), and the third change passes on the cases
with part A tags of zero. The changes and messages are listed in the
following table.

============================================== ===================================================================
Change                                         Testbench message
============================================== ===================================================================
Spectrum buffer shown free while the decoder   ``workload``: car_tready high between symbols in cycle 44039 while
searches for S1 and S2                         the decoder held the part A taken up to cycle 35238 (its result
                                               left in cycle 44057)
Store timeout 6 cycles late                    ``review``: first beat after a store timeout taken 9 cycles after
                                               the timeout was due, more than 7
Part A taken only with a tag of zero           ``workload``: no progress for 60000 cycles (samples 5048/5048,
                                               beats 256/7217, requests 0/109, estimates 0/6976, results 1/2)
``car_error`` never reported in the status     ``ring_reset``: the core resets in the status transfer gave only
                                               one outcome for the word in transit (kept 0, dropped 116)
============================================== ===================================================================

The planted faults ``status_handshake_1p0``, ``p2_ready_1p1`` and
``p2_ready_late`` fail with the messages quoted above also with the varied
reset pulses and the new assertions.

3. Mutants
==========

The sign-off command draws 30 mutants over all modules and 20 in control
logic. In run R04 the testbench caught 29 of 30 and 18 of 20 of the default
draw. A second draw (``--seed 2``), run before the last two changes to the
front end and the testbench, gave 26 of 30 and 19 of 20. With symbol tags, the
zero answers and the ``review`` run, the default draw gave 29 of 30 and 19 of
20 (also in run R06), and its two survivors are the first two of the table
below. The RTL and testbench of release 2.0 (the fixes of findings F15 and
F16, the spectrum buffer assertion and the part A tags) gave 29 of 30 and 19
of 20 in the sign-off mutants check, with the same two survivors (the spectrum
buffer's read enable and the ``product_pending`` enable), and 99.7% of lines
and 98.8% of branches in its coverage check. The survivors were read one by
one, and none can be caught by a test that the specification allows.

The gated RTL of release 3.0 changes the control draw, because every gate's
enable is new control logic. Its sign-off mutants check (signoff 1.6d, run
R12, and again on the head of the tree with ``--only mutants``) gave 29 of 30
and 15 of 20, against the targets of 85% and 70%. The survivors are mutant 9
of the whole draw and mutants 92, 93, 96, 107 and 109 of the control draw.
Mutants 9, 96 and 109 are the spectrum buffer's read enable, the
``product_pending`` enable and ``p1a_first`` of the table below. Mutants 92
and 107 are new and were read through to the outputs: neither can change an
output (the last two rows). Mutant 93 holds bit 2 of the match count of S2
pattern 11 at zero. The top-level cases send only a few S2 patterns, none of
them 11, so the locked testbench cannot see it; the P1 decoder's pattern
bench (``tb/psync_p1_patterns_tb.sv``, ``make check-p1-patterns`` in CI)
decodes every S2 pattern at a clean and a noisy level against the model and
fails on the same fault, which ``make check-p1-patterns-selftest`` plants in
a copy of the decoder: "PATTERNS FAIL case 11: ok 0 offset -34 S1 7 S2 0 n1
127 n2 128, expected ok 1 offset -34 S1 7 S2 11 n1 127 n2 256". Sign-off's
own draw still counts 93 as a survivor, because its check runs the locked
testbench alone.

Release 3.1 mends the P2 numbering (finding F18), which moves the order of
the draw. Its sign-off mutants check (signoff 1.6d, run R14) gave 29 of 30
and 15 of 20, by the twelve runs alone, and its coverage check 99.7% of
lines and 98.8% of branches. The survivors are those of release 3.0 under
the numbers of the new draw: 9, 92, 93 and 96 as before, 106 (the
``step[5]`` mutant, 107 before) and 108 (``p1a_first``, 109 before).

============================================== ====================================================================
Survivor                                       Reason
============================================== ====================================================================
SRAM read enable held high during writes       Only the read register of a macro changes during a write, and no
                                               output uses it before the next read
``product_pending`` enable stuck               The detector's read register reloads the word it already holds
``p1a_first`` without reset                    The stale value lasts one cycle, in which the decoder is idle and
                                               every use is gated by ``p1a_valid``
``count_shift_q`` without reset                It shifts match counters that are zero during and after reset
``cfg_loop_en`` ignored at the frequency load  With the loop off the frequency word never changes, so the load
                                               writes the value already held
Core reset synchronizer first stage stuck      The core leaves reset one edge early; the interface bounds the
                                               first ready only from one side
``left_four`` true at zero beats left          It only delays ``req_ready`` while the output buffer is full; the
                                               interface gives ``req_ready`` as "high only when"
Decoder's ``count_q <= DEMOD_LAST`` stuck at   Four more carrier lookups follow the last active carrier. They read
1 in the carrier lookup (mutant 92)            the zero padding of the carrier table, and their products reach the
                                               match counts 2 to 8 cycles after the last count update, in the
                                               search, where ``count_shift_q`` shifts the counts and no match is
                                               added. The previous carrier that they leave is used only by carrier
                                               0 of the next decode, which has no reference and is never counted
Detector's ``step[5]`` inverted in the logic   The write halves are then set at step 5 and held through steps 9
of ``product_halves`` (mutants 107, 106)       and 11 of the same sample, from ``a_entry_half``. That flag and
                                               ``b_entry_half`` reset together and toggle on the same gated edge,
                                               so they are always equal, and the halves equal those of the RTL.
                                               Taps come at least 8 cycles apart and only after the line zeroing
                                               (the derotator's gap count and ``lines_ready``), so no other
                                               sample's step and no zeroing falls between step 5 and step 11
============================================== ====================================================================

4. Planted faults
=================

Every sign-off run plants the faults below in a copy of the project and its
build, one at a time, and fails unless each of them fails a check that passes
on the clean copy. The first thirteen are small RTL changes kept as patches
in ``tests/faults/``. They are the changes of section 2, with the behaviour
from before the fixes of R14 and R15 put back, the chain's reset value from
before finding F5, the RTL of releases 1.0 and 1.1 where findings F13 and
F14 changed it, the CORDIC of release 1.2 (finding F16), the P2 front end of
release 3.0 (finding F18), and a clock gate of release 3.0 opened a stage
early. The patches apply to the RTL of release 3.1; those of
``last_pair_reversed`` and ``p2_ready_1p1`` were rewritten for the gated RTL
of release 3.0, with the same changes of behaviour. The other five each
damage one input of the project's own checks. The faults are listed in the following table with the runs or the
check that caught them.

============================= ========================================== ==================================================
Fault                         Breaks                                     Caught by
============================= ========================================== ==================================================
``release_hold_one_cycle``    the hold after a flagged request lasts     ``review`` and both ``sizes`` runs
                              one cycle (R12)
``last_pair_reversed``        the last pair takes K\ :sub:`max` - 3      ``review`` and nine other runs, which compare the
                              less K\ :sub:`max` (R13)                   top carriers with the model
``timeout_waits_for_reads``   after a timeout the banks return only      ``review``, where the next symbol waits for
                              once every accepted beat has issued (R14)  ``est_tready``
``stale_tag_ignored``         requests are not checked against the       ``review``, where a late request is answered from
                              stored symbol's tag (R15)                  the next symbol
``crossing_word_reset``       the ring reset clears the crossing word    ``review``, where the store stays READY past the
                              (R16)                                      timeout of either word
``symbol_state_kept``         the carrier input keeps its symbol state   ``review`` (no ``car_error``) and both
                              through a core reset (R17)                 ``core_reset`` runs (no progress)
``chain_reset_cleared``       the ring chain comes out of reset cleared  every run, at the readback after the first ring
                              (F5)                                       reset
``status_handshake_1p0``      the ring's side of the status handshake    ``ring_reset``, the sweep of section 2
                              is not cleared by ``rst_n`` (F13)
``p2_ready_1p1``              the decoder shows the spectrum buffer      ``review``, the first beat test
                              free with its report (F14)
``p2_ready_late``             the P2 front end sees the decode result    ``review``, the first beat test
                              one cycle late
``zero_vector_turns``         the CORDIC turns a zero correlation        ``ring``, where a detection on silent input with
                              vector, so a detection on silent input     the loop on moves the frequency word
                              moves the frequency word (F16)
``p2_numbering_3p0``          a P2 symbol is numbered only when it is    ``p2_numbering``, where estimates come out negated,
                              admitted, and a 1K to 4K symbol with the   and ``ring``, where the extended-bit symbol gives
                              extended bit is taken for a reserved code  0004 for 0005
                              (F18)
``pair_gate_early``           the clock gate of the front end's pair     ``workload``, where the estimates differ from the
                              word opens on the pilot stage, one cycle   model's
                              before the pair (release 3.0)
``ring_status_unreset``       the core's sticky status bits have no      ``make check-xprop``, with ``ring_sdo`` unknown
                              reset
``routing_above_metal5``      the router's top layer is TopMetal1        ``make check-floorplan``, routing layers
``ring_output_unconstrained`` ``ring_sdo`` has no output delay           ``make check-flow``, an unconstrained endpoint in
                                                                         every mode
``scan_chain_cut``            the 400th flop of chain 3 has its scan     ``make check-scan``, chain 3 ends after 399 flops
                              input tied low
``sram_clock_on_root``        the clock pin of pair bank 3 is moved to   ``make check-clock``, SRAM lead and skew
                              the net of the ``core_clk`` port
============================= ========================================== ==================================================

The fault of finding F5 stops every run at the readback after the first ring
reset, so it does not reach the ``review`` run's own test of the update after
a ring reset. The layout checks read the stage files of the copy as they are
and never rerun a flow stage.

5. Not checked
==============

- Scan shift and ``scan_mode`` are held at 0 in the testbench. The scan chains
  are flushed by ``make check-scan`` on the layout's netlist instead.
- The update after a ring reset (review finding F5) is checked through
  ``p1_thresh`` and ``loop_en`` alone. The reset ``store_timeout`` of 0x0190
  would take 409,600 cycles to show, more than the whole ``review`` run, so a
  word that carried the right threshold and loop bit with another timeout
  would pass.
- The ring reset race reads the core's configuration through its
  ``store_timeout`` alone, because the testbench does not reach inside the
  design and a detection at each of the 27 points would cost about 9,000
  cycles more. A word that mixes the old and new values of ``p1_thresh`` or
  ``loop_en`` while its timeout is whole would pass. A cleared word (no
  timeout) and a mixed timeout field (0 or 3) fail.
- The return of the banks after a timeout is timed only in the timeout cut
  test, through the first beat of the next symbol, against a bound of 7
  cycles from the due timeout that includes the registered ports. A return
  within that bound but later than the 4 cycles of the interface passes.
- The ``car_tready`` rule for a READY store and a held result does not judge
  the cycles in which the store is not EMPTY yet but the ports no longer show
  it READY: 2 cycles after ``req_ready`` falls at a timeout, and 1 cycle
  between the earliest issue of a release request's last read and the
  release, in the RTL of release 2.0. A decode result whose ``p1_stb`` waits
  behind a detection in the result queue counts as held one cycle late. The
  rule for the spectrum buffer leaves out the two cycles before ``p1_stb``.
  The first beat test covers those windows only through the admission and l
  of the symbol, so a first beat taken there one cycle early but still
  admitted passes, as on release 1.1 at two of its points. The bench may not
  look inside the design, so these windows stay open.
- The ring reset sweep reads the configuration through ``p1_thresh`` alone
  (section 2). Since finding F16 a detection on zero samples leaves F
  unchanged, so ``loop_en`` cannot be seen there either.
- The ring reset sweep runs at the nominal ``ring_clk`` of 25 MHz only. The
  bound of the ring reset direction, ``core_clk`` faster than ``ring_clk``, is
  not tested near a ratio of 1. An update that the core must take follows a
  ring reset by at least 49 ring cycles, so a late acknowledge of the core
  right after the reset would not show.
- The synchronizers are not modelled for metastability (section 2).
- The exact cycle on which ``smp_in_ready`` and ``car_tready`` first rise
  after a reset is checked only against the bounds that the interface gives.
- The model's standard figures were typed from secondary sources, because the
  text of ETSI EN 302 755 was not reachable; they were cross-checked against
  each other and by the model's self-test, which decodes and detects
  synthesized P1 symbols.
