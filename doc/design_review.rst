.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

==================================
Puckerbrush-PSYNC design review
==================================

1. Plan review
==============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below was shown with a
failing case. The table gives the case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a reset the product line still holds old products, so the moving sums carry a permanent offset about the size of a P1 peak.
     - high
     - The detector writes zeros through both delay lines (512 cycles) before ``smp_in_ready`` rises, and the model starts from zeroed lines (specification 4.3 and 10).
     - bench ``core_reset``; gate simulation from all ones in the sign-off run
   * - R2
     - A release at the flagged request's handshake let the next 1K symbol write pairs that the request had not yet read. With an ``est_tready`` stall a write and a read met on one bank.
     - high
     - READY only after the last pair write; the release takes effect after the flagged request's last read has issued (specification 7, interface 4.3).
     - bench ``sizes`` (three back-to-back 1K symbols, each closed by a flagged 214-beat request, with ``est_tready`` stalls)
   * - R3
     - ``req_ready`` from the store state alone put a second request's first beat 71 cycles after its handshake.
     - high
     - ``req_ready`` only with at most four beats left to issue (specification 8.2, interface 4.4).
     - bench ``workload`` (FIGURE req_latency_cycles at most 10) and the latency assertion in every run
   * - R4
     - A toggle synchronizer with no idle value loaded defaults after a ring reset alone, and fast status events cancelled each other.
     - high
     - Four-phase handshakes idle at zero, data held until acknowledged, the ring reset synchronized into the core, a fresh copy after a core reset, sticky status (specification 9, interface 3 and 4.6).
     - bench ``ring_reset``, ``ring`` and ``core_reset``
   * - R5
     - A lost release flag, a core reset between P1 and P2 or a missed P1 held ``car_tready`` low for good and stopped the sample input.
     - high
     - P2 symbols with no decode result held are accepted and dropped with a sticky bit; a store held past the ring's timeout is released (specification 6.5 and 7).
     - bench ``protocol`` and ``core_reset``
   * - R6
     - An odd pilot count left carrier 27,840 without a partner, so the 4,641st pair of 32K was never formed.
     - high
     - The last pair is formed at ``car_tlast`` from K\ :sub:`max` - 3 and K\ :sub:`max` (specification 6.3).
     - bench ``sizes`` (top edge of every size) and ``workload`` (32K sweep)
   * - R7
     - The fine offset from one branch's phase settled 0.124 of a 1K carrier off at an integer offset of 3.
     - high
     - The fine offset is the phase of the B-A sum times the conjugate C-A sum, a lag of 1,024 in total (specification 4.6).
     - bench ``p1offsets``; model self-test
   * - R8
     - The integer offset was applied twice, by the FFT engine and by the front end.
     - medium
     - The FFT engine owns the shift, and the front end only drops leading bins and rotates lanes (specification 6.1).
     - bench ``sizes`` and ``workload`` (offsets 0, 3 and -64)
   * - R9
     - A clock root at the core's centre lay on a pair bank, and far sinks pushed insertion to 2.7 to 3.0 ns.
     - high
     - Root in channel A above the corridor, a trunk from the southwest pin and a tap for the south band.
     - run: the clock check script on the routed layout (``make check-clock``): insertion 1.771 ns and skew 0.388 ns with the trunk in run R06
   * - R10
     - The two south SRAMs did not fit west of centre with the clock corner kept free.
     - low
     - Side by side from x = 100 um to 1,710 um, with the ``p1_*`` and ``scan_*`` pins east of them.
     - run: the floorplan check script (``make check-floorplan``)
   * - R11
     - The port paths' internal shares left out the setup uncertainty.
     - low
     - Shares are the period less the budget and the 0.3 ns uncertainty.
     - constraints: port budgets read by ``signoff run --early``

2. Later findings
=================

The faults below were found after the plan review, by the model, the unit
testbenches and the flow. They are listed with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The specification had P1 signalling bits descrambled with the scrambling sequence itself. The bits are differentially encoded before they are scrambled, so every decode of a real P1 failed in the model.
     - high
     - The decoder XORs bit i with e\ :sub:`i` XOR e\ :sub:`i-1` (specification 5.3).
     - model self-test; bench ``workload`` and ``p1offsets``
   * - F2
     - With ``smp_out_ready`` stalled, two samples could reach the detector 7 cycles apart, and its eight-slot schedule overlapped.
     - high
     - A sample is accepted only 3 cycles after the previous one has left, besides the 8-cycle spacing.
     - detector unit testbench with output stalls; bench ``stalls``
   * - F3
     - A store timeout that released the banks at once would let the next symbol's writes overtake reads of requests already accepted.
     - high
     - The store passes through a releasing state: requests stop at once, and the banks return once no read is on its way to them. Accepted beats that are not yet issued are zeros since R14 (interface 4.3).
     - bench ``protocol`` (timeout) and ``review``
   * - F4
     - The plan's Metal5 straps over the standard cells would take Metal5 tracks that the signals use outside the SRAMs, while the drop is far below its limit without them. An earlier text of this row said that such a grid could not be built; no run was made that showed it, and that claim is withdrawn.
     - low
     - Metal5 straps only in the SRAM macro grids, by choice; rails joined to TopMetal1 directly (specification 14). Static drop 0.071% in run R06.
     - IR drop in the sign-off run
   * - F5
     - An update strobe sent right after a ring reset copies the cleared chain, so the core receives zero configuration (threshold 0, no timeout).
     - medium
     - A ring reset loads the chain's configuration bits with the core's reset values, so an update before any shift sends the reset configuration (interface 3 and 4.6). RTL change after the freeze.
     - bench ``review``
   * - F6
     - The tree builder's own tree, with the SRAM clock pins hung on it after the build, already met the limits (1.717 ns and 0.211 ns at the registers in R04), so the plan's trunk looked unneeded. It was built in R06 as planned, and gave 1.771 ns and 0.388 ns with the SRAM leads, against 1.652 ns and 0.347 ns for the builder's tree on the same RTL. The plan's root at y = 1,320 um lies inside row 2 on this core; the root stands in the middle of channel A instead.
     - low
     - Trunk and tap as the plan gives them (specification 11). The SRAM leads are set against each SRAM's own read registers, since against the register mean one bank came out 0.499 ns ahead after routing.
     - runs R04 and R06; ``make check-clock``
   * - F7
     - The power vias from the Metal1 rails to the TopMetal1 straps took the whole strap width and closed the vertical tracks under every strap; with logic spread under banks 3 and 4, global routing overflowed by 2,721 to 4,098 tracks.
     - medium
     - Vias cut to three per crossing, placement density 0.65 and a placement blockage under banks 3 and 4; the global-route stage fails on any overflow left.
     - run R04 (no overflow, 0 router violations)
   * - F8
     - The constraints held every driver to 0.3 pF, the SRAMs' read data pins included, whose own limit is 0.064 pF. The views state it in farads in a library of picofarads, so the timer read zero, and the macro pin entry said the pins were held to the design limit.
     - medium
     - The SDC sets 0.064 pF on the SRAM output pins, and the entry gives that as its reason. The read registers stand at the pins, so no repair was needed.
     - sign-off ``electrical``, run R07
   * - F9
     - The flow timed the layout differently from sign-off. Hold was repaired to 0.10 ns on global-route estimates, whose wire figures are the platform's and whose cuts have 2 ohms against the technology LEF's 20, and came out at 0.044 ns in sign-off. The flow's final extraction was nominal, with one set of parasitics for both corners. The layout tool's own extraction, given sign-off's rules, cut resistances and corner scales, still read about 5 % more capacitance than sign-off's on most nets and 17 to 23 % more on the clock trunk, which cost up to 0.13 ns on deep logic paths. The SRAMs' views state their read data load limit in farads, so the flow's repairs chased about 500 violations at the SRAM outputs that sign-off does not see.
     - medium
     - After detailed routing the flow extracts the routes with OpenROAD from the stage's DEF, as sign-off does (cut resistances from the technology LEF, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one), for the ECO stage, ``make timing`` and the hand-off parasitics, and reads SRAM views with the kit's 0.064 pF. The extractions then equal sign-off's, and the remaining difference is the timer's (table in run record R07).
     - run R07, table of flow against sign-off
   * - F10
     - The flow had no stage for repairs on the detailed routes, and the bank 0 write data had 0.045 ns of hold at the fast corner, where hold into these SRAMs needs 0.1 ns.
     - medium
     - ECO stage after detailed routing (``make eco``): repair at both sign-off RC corners, the changed nets routed again, every change logged, database saved before fill.
     - run R07
   * - F11
     - The run records named only the worst slack of each check, with no path, and showed the layout alone.
     - low
     - Each sign-off record gives the three worst setup paths (func, slow) and hold paths (every mode, fast) with depth, cell and wire delay and skew, beside pictures of the clock tree and the cell density.
     - runs R07 and later
   * - F12
     - Timing repair had taken out the port buffers of 341 ports and left the first cell of each up to 1,200 um from its pin, so the chip would see the whole wire as pin capacitance (0.18 pF on ``req_data[5]``). A timing model holds it only as a lumped load, and the read-back of the views found the driver 0.053 ns slower at the top than in the block.
     - medium
     - Every switching port whose first cell stands more than 50 um from its pin gets an sg13g2_buf_4 at the pin after global routing, kept from later repairs (374 ports).
     - ``make check-views``, run R07
   * - F13
     - A core reset alone cleared the core's status request and its acknowledge synchronizer, while the ring still raised its acknowledge for a request sampled before the reset, up to three ``ring_clk`` periods later. The core's new request, three cycles after the reset, took that acknowledge and fell between two ring edges, so ``core_reset`` was lost, no configuration transfer followed, and the core ran on the reset configuration (``p1_thresh`` 0xFFFF programmed, loop off, a one-beat symbol with ``car_tuser`` 7, ``rst_n`` low for two cycles while the ring's synchronizer held the request: bit 39 clear, and a P1 at a fractional offset detected with the reset threshold).
     - high
     - ECO 1: the ring's side of the status handshake is also cleared by ``rst_n``, through a ``ring_clk`` reset synchronizer that asserts at once, so no acknowledge outlives the request it answers, for any clock ratio (specification 9, interface 4.6). The configuration handshake across a ring reset relies on ``core_clk`` being faster than ``ring_clk``, which is now stated. Patched onto the release layout (run R09), and part of the RTL from release 2.0.
     - bench ``ring_reset`` (both resets swept across both transfers); planted fault ``status_handshake_1p0``
   * - F14
     - Between symbols ``car_tready`` follows the P2 front end's choice, which reads its registered ``result_held``. The decoder raised ``buffer_free`` and ``dec_stb`` in the same cycle after its REPORT state (r + 1), and ``result_held`` rose only at r + 2, so the front end saw a free buffer and no result at r + 1 and raised ``car_tready`` at r + 2 with the store still READY. A P2 symbol of the last frame in the store (no release, no timeout), a new P1 detected and decoded, and the first beat of the new frame's first P2 symbol held on the port while the decoder runs: the beat was taken at r + 2, the symbol was dropped with ``p2_dropped`` set, and every later symbol of the frame took an l one too low, so the next admitted one came out with negated estimates (interface 4.2, specification 6.5).
     - high
     - ECO 2: the decoder shows the spectrum buffer free only from r + 2, once the front end holds the result (specification 5.5), so no first beat is taken between the result and its flag. The front end is unchanged. Fixing the front end instead (reading ``result_held``'s next value) was built and routed first: it needs a new 1.8 mm wire from the result flag to the carrier port's logic, and its crossing of the core reset tree took 0.08 ps from the scan recovery margin. The decoder's fix uses the existing ``buffer_free`` wire. Class search: see section 4. Patched onto the release 1.1 layout (run R10), and part of the RTL from release 2.0.
     - bench ``review`` (first beat test, 36 points, and the ``car_tready`` assertion in every run); planted faults ``p2_ready_1p1`` and ``p2_ready_late``
   * - F15
     - Pair m is the half sum and half difference of pilots 6m and 6m + 3, so it measures the channel about carrier 6m + 1.5, but the interpolator placed it on carrier 6m. The specification held the rule, so the model and the RTL shared it and the bit-exact bench could not see it, and the model's own channel test spread its paths over N/256 only. 8K normal mode, MISO, second transmitter silent, no noise, one path delayed N/64 (128 samples): at carrier 600 the first transmitter's estimate was (-996, -739) against a true (-885.8, -885.8), a turn of 8.4 degrees and an error of 14.7%, and the error over the symbol was 15.0% rms (3.7% at N/256, 31% at N/32).
     - high
     - Pair m is placed on carrier 6m + 2, half a carrier above its centre, and the last pair (K\ :sub:`max` and K\ :sub:`max` - 3) on K\ :sub:`max` - 1. Carriers 0 to 2 take pair 0 alone, f steps by two between the last two pairs, and the top two carriers take the last pair alone (specification 8.1). Specification, model and RTL changed together, and the bench vectors were generated again. The case now gives (-803, -881) at carrier 600, 2.7 degrees and 6.6%, and 6.3% rms. Carrier 6m + 1 gives the same error within 0.01 points, and 6m + 2 keeps the carrier's parity in the interpolator's division. The leakage of one transmitter's slope into the other's estimate (14.3% rms at N/64) comes from the half difference and stays. Specification 8.3 derives both errors against delay, and the integration notes give them to the chip.
     - model test ``test_estimates_against_delay`` (one path at N/256, N/64 and N/32 in 1K, 8K and 32K extended, each transmitter alone, against the bounds of specification 8.3), which fails on release 1.2 with "1K, delay N/256, transmitter 1: error 3.68%, bound 1.5%"; model test ``test_edge_carriers``; every bench run with estimates, on the new vectors (the RTL of release 1.2 fails all ten of them, for example "estimate beat 2 (request 1, beat 0) differs" at carrier 6,808 in ``protocol``)
   * - F16
     - ``p1_thresh`` 0, ``loop_en`` 1, silent input. The detection's product P is zero, the CORDIC took its negative branch at every step and gave theta = -18,182, and the loop loaded the frequency word with -1,163,648 (-0.277 of a P1 carrier, about -2.5 kHz), which the next real P1 had to remove.
     - low
     - A zero P gives theta = 0, so such a detection leaves F unchanged (specification 4.6). Specification, model and RTL changed together, and the bench vectors were generated again.
     - model test ``test_zero_vector_offset``, which fails on release 1.2 with "silent input gives theta -18182 and frequency word -1163648"; bench ``ring`` (a detection on zero samples with threshold 0 and the loop on, then a tone that must leave unchanged), which fails on the RTL of release 1.2 with "frequency word moved by a detection on silent input"; P1 results of the zero detections in bench ``review`` (first beat case); planted fault ``zero_vector_turns``
   * - F17
     - The store READY, ``est_tready`` and ``req_valid`` held high, back-to-back one-beat requests. ``req_ready`` is registered and stays low while a request passes the request register and the pair and bank stage, so the handshakes come at h, h + 3 and h + 6, the beats issue at h + 2, h + 5 and h + 8 (the banks are read one cycle later), and two read cycles in three are idle. Two-beat requests leave one idle cycle each, and from three beats on no gap remains. Specification 8.2 said that the next request's reads follow without a gap.
     - low
     - The rate is stated: back-to-back requests of N beats are taken every max(N, 3) cycles and read in N of them (specification 8.2, integration notes 9). The gap stays. Removing it needs a request that can wait in the request register while the one ahead waits to issue: a load enable on the 52 flops of the pair and bank stage, a held valid flag, a longer ``req_ready`` term and the error and stale events moved with the request, a few tens of gates and no new data registers (an estimate, not built). The 10-cycle latency bound and the release and timeout windows, which the testbench holds, would then have to be shown again. Requests of three beats or more gain nothing from it.
     - ``make check-request-rate`` in CI: bench ``psync_request_rate_tb`` on the pair store and interpolator, back-to-back requests of 1, 2, 3, 4, 5, 8, 64 and 256 beats, with the spacing of handshakes, bank reads and estimate beats held to the stated rate. It fails on the rate that release 2.0 stated, with "RATE FAIL beats 1: handshakes 1 and 2 are 3 cycles apart, stated 1" (``make check-request-rate-selftest``).
   * - F18
     - A part A decoded and held, the store EMPTY, then a 1K P2 symbol with ``car_tuser`` 0x19 (code 1 with the extended bit, so malformed) and a well-formed 1K symbol. The front end numbered a symbol only when it had room for it, and took 1K to 4K with the extended bit for a reserved code, so the malformed symbol took no l and the next one took l = 0 instead of 1: every estimate of it came out negated (H1 (-1174, -354) where (1174, 354) is due), and so did every later symbol of the frame whose PN bit differs. A 32K symbol past its N\ :sub:`P2` between two 1K symbols took no l either, and a 1K symbol with the extended bit while no result was held set ``car_error`` without ``p2_dropped``.
     - high
     - Every first beat with a P2 code (1 to 6, with or without the extended bit) that is taken while a result is held advances the count, which stops at 16. Admission is by l below N\ :sub:`P2` of the symbol's own size, as before. A 1K to 4K symbol with the extended bit counts as a P2 symbol for ``p2_dropped`` and stays malformed (specification 6.5). New layout, release 3.1.
     - bench ``p2_numbering`` (1K, 2K and 4K frames with extended-bit symbols, sizes past their own N\ :sub:`P2`, 32 numbered symbols after one decode, status after each), which fails on release 3.0 with "estimate beat 0 (request 0, beat 0) differs"; bench ``ring`` (status 0005 for a 1K P2 symbol with the extended bit while no result is held), which fails on release 3.0 with "status 0000 and 0004 after 1K P2 with the extended bit, expected 0005 once"; planted fault ``p2_numbering_3p0``.

3. Second plan review
=====================

A second reading of the plan against the requirements gave the cases below.
Each was worked through the design as it stood and turned into a directed
bench test. The outcome column says whether the design was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R12
     - A request offered right behind the flagged one meets both stated conditions for ``req_ready``, is accepted, and reads the old symbol's pairs or meets the next symbol's writes.
     - high
     - Held for the plan, already handled in the design: after a flagged request is accepted, ``req_ready`` stays low until the next symbol is READY (interface 4.3).
     - bench ``review``
   * - R13
     - If the last pair were formed as carrier K\ :sub:`max` - 3 less carrier K\ :sub:`max`, its second-transmitter response would come out inverted, and a model written from the same sentence would agree.
     - high
     - Already handled: the difference always takes the pilot on the multiple of 6 less the other one. The specification now says so in words (specification 6.3).
     - bench ``review`` (flat channel at the top carriers of every size, checked against the channel, not the model)
   * - R14
     - With ``est_tready`` held low, a timeout could not hand the banks back until every accepted read had issued (F3), so a stalled equalizer stalled the FFT engine and, through it, the sample input.
     - high
     - Fixed: after a timeout no bank is read, unissued beats are answered with zeros, and the banks return within 4 cycles (interface 4.3).
     - bench ``review``
   * - R15
     - Late requests for a symbol released by its timeout were answered from the next symbol, and their flag released it, so every later symbol was off by one.
     - high
     - Fixed: P2 symbols carry a tag in ``car_tuser`` [7:4], and requests name it in ``req_data`` [27:24]. A request with another tag than the stored symbol's is answered with zeros, its flag is ignored, and ``req_stale`` is set (interface 2 and 4.4).
     - bench ``review``
   * - R16
     - A ring reset between the core's synchronizer and its load was said to clear the word that the core then takes.
     - medium
     - Held for the plan, not for the design: the word in transit has no reset, so the core takes the whole word or nothing. The outcome is now specified (interface 4.6).
     - bench ``review`` (ring reset swept across the load window)
   * - R17
     - A core reset early in part A would store the rest of the symbol from address 0 and decode it with a false integer offset.
     - high
     - Already handled: the rest arrives as a short part A, which is not decoded and sets ``car_error``. The rule is now stated for every symbol kind (interface 4.6).
     - bench ``review``

4. Class search for finding F14
===============================

Finding F14 is a choice that reads a flag registered from another unit's
strobe and so sees it one cycle late. Every place in the RTL of release 1.1
where a ready, admission, grant or state change reads such a flag was read
for the same fault, and the ones in the table below were also run in bounded
formal probes of the units concerned (reduced symbol sizes, four-cycle
timeout blocks, the SRAMs and the decoder's timing modelled, depth 24 to 60),
which found F14 on release 1.1 and nothing else. A late flag that only
errs on the safe side, such as the store showing EMPTY a cycle after a
release, is not a fault.

.. list-table::
   :header-rows: 1
   :widths: 28 42 12 18

   * - Choice
     - Why the late flag is safe
     - Verdict
     - Shown by
   * - P2 front end, ``car_tready`` between symbols, against ``result_held``
     - It was not: finding F14.
     - fault, fixed
     - probe, bench ``review``
   * - the same, against ``buffer_free`` and ``store_empty`` falling
     - ``buffer_claim`` and ``store_claim`` cover the cycles until the decoder and the store show what the front end started, down to the shortest aborted fill.
     - safe
     - probe
   * - the same, against ``buffer_free`` and ``store_empty`` rising
     - A late rise only delays the next first beat.
     - safe
     - probe
   * - P2 front end, admission (``room``)
     - A decode result cannot arrive in the cycle after a first beat, since the decoder was idle before it. A detection in that cycle drops the symbol, as specification 6.5 now states.
     - safe
     - probe
   * - P2 front end, l and reference sign of the next symbol
     - The cycle after a last beat is always idle, so the count of the symbol before is visible.
     - safe
     - probe
   * - Decoder, part A intake, and the claims' release
     - Part A starts only on an idle decoder; both units count the same 256 beats, so the claim always sees the decoder busy.
     - safe
     - probe; reading
   * - P1 result queue
     - Two words suffice while neither source strobes in two cycles running (interface 2.4 now states the spacing).
     - safe
     - probe
   * - Interpolator, ``req_ready``, release and store ownership
     - ``store_ready`` falls a cycle before the state changes, and the release waits for the last read.
     - safe
     - probe; faults ``release_hold_one_cycle`` and ``timeout_waits_for_reads``
   * - Pair store, READY after the last write
     - READY comes five cycles after the last write, and the first read four after that.
     - safe
     - probe
   * - Derotator, ``smp_in_ready`` after a detection
     - The sample in flight is counted, so the first decision that could pass reads the detector's flag.
     - safe
     - reading
   * - Register ring, both handshakes, and the events into the status
     - Each side waits on the other's synchronized level, and the events are pulses into sticky bits.
     - safe
     - reading

Not read for this class: the datapaths, the ring under reset (finding F13
covers it) and scan mode. A request taken in the last READY cycle before a
timeout is answered with zeros, as interface 4.3 and 4.4 allow.
