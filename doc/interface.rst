.. ===========================================================================
.. interface.rst : ports, fields, registers and ordering rules
.. ===========================================================================

==============================
Puckerbrush-PSYNC interface
==============================

1. Ports
========

All ports but the ring's are synchronous to ``core_clk``. Every output is
driven from a register, and no input reaches an output without a register in
between. The ports are listed in the following table.

================ ===== ======= ========== =====================================================
Port             Dir   Width   Edge       Function
================ ===== ======= ========== =====================================================
core_clk         in    1       southwest  main clock, 103 MHz
rst_n            in    1       southwest  core reset, active low, asynchronous assertion
smp_in_valid     in    1       west       sample input valid
smp_in_ready     out   1       west       sample input ready
smp_in_data      in    24      west       sample {I[11:0], Q[11:0]}
smp_out_valid    out   1       west       derotated sample valid
smp_out_ready    in    1       west       FFT engine ready
smp_out_data     out   24      west       derotated sample {I[11:0], Q[11:0]}
car_tvalid       in    1       north      carrier beat valid
car_tready       out   1       north      carrier beat ready
car_tdata        in    112     north      four bins, bin j of the beat at [28j+27:28j], each {I[13:0], Q[13:0]}
car_tlast        in    1       north      last beat of a symbol
car_tuser        in    8       north      symbol kind, size and tag (section 2.1)
req_valid        in    1       east       request valid
req_ready        out   1       east       request ready
req_data         in    32      east       request (section 2.2)
est_tvalid       out   1       east       estimate beat valid
est_tready       in    1       east       equalizer ready
est_tdata        out   224     east       four carriers (section 2.3)
est_tlast        out   1       east       last beat of a request
p1_stb           out   1       south      P1 result strobe, one cycle
p1_data          out   40      south      P1 result (section 2.4), valid with p1_stb
ring_clk         in    1       west       ring clock, 25 MHz, asynchronous
ring_rst_n       in    1       west       ring reset, active low
ring_sdi         in    1       west       ring serial input
ring_sdo         out   1       west       ring serial output
ring_sen         in    1       west       ring shift enable
ring_upd         in    1       west       ring update strobe
scan_en          in    1       south      scan shift enable
scan_mode        in    1       south      test mode: reset synchronizers bypassed
scan_in          in    8       south      scan chain inputs, chain 7 on ring_clk
scan_out         out   8       south      scan chain outputs
================ ===== ======= ========== =====================================================

A transfer takes place on a rising edge of ``core_clk`` where valid and ready
are both high. Ready never depends on the valid of the same port in the same
cycle. No ready is high while the logic behind its port is in reset, nor in
the first cycle after that reset ends. While ``rst_n`` is low every core
output but ``scan_out`` is zero, and while ``ring_rst_n`` is low ``ring_sdo``
is zero. Outside scan shift, ``scan_out`` shows the last flop of each chain
and has no defined value.

2. Fields
=========

2.1 car_tuser
-------------

``car_tuser`` is read on the first beat of each symbol and must stay the same
until ``car_tlast``.

========= ================================================================
Bits      Meaning
========= ================================================================
[2:0]     0: P1 part A (1K). 1 to 6: P2 symbol of 1K, 2K, 4K, 8K, 16K, 32K. 7: reserved
[3]       extended carrier mode (P2 of 8K, 16K and 32K only)
[7:4]     tag of a P2 symbol, ignored for part A
========= ================================================================

The tag names a P2 symbol for the requests that read it (section 2.2). Two
P2 symbols in a row must carry different tags, so the FFT engine normally
sends the P2 symbol's count modulo 16.

A symbol with code 7, or with the extended bit set for 1K to 4K or part A, is
malformed (section 4.2).

2.2 req_data
------------

========= ================================================================
Bits      Meaning
========= ================================================================
[14:0]    first carrier k\ :sub:`0`
[22:15]   number of beats less one (1 to 256 beats)
[23]      release: the store is released after this request's last read
[27:24]   tag of the P2 symbol to be read, as it came in ``car_tuser``
[31:28]   reserved, ignored
========= ================================================================

The request is answered with estimates of carriers k\ :sub:`0` to
k\ :sub:`0` + 4 x beats - 1, four per beat, with ``est_tlast`` on its last
beat. Requests are answered in order.

2.3 est_tdata
-------------

Carrier k\ :sub:`0` + 4b + j of beat b lies in lane j, at bits
[56j+55:56j], as {H1\ :sub:`I`, H1\ :sub:`Q`, H2\ :sub:`I`, H2\ :sub:`Q`}, 14
bits each. H1 is the first transmitter's estimate and H2 the second's.

2.4 p1_data
-----------

The field [39:38] gives the kind of result.

======= ========= ================================================================
Kind    Bits      Meaning
======= ========= ================================================================
01      [37:16]   detection: sample index m\ :sub:`best` mod 2\ :sup:`22` of the last sample of part B
        [15:0]    fine offset theta, signed, in 2\ :sup:`-16` of a P1 carrier spacing
10, 11  [37:30]   integer carrier offset d, signed, -64 to 64 (10: decoded, 11: failed)
        [29:27]   S1
        [26:23]   S2
        [22:16]   S1 match count, 0 to 127
        [15:7]    S2 match count, 0 to 256
        [6:0]     zero
======= ========= ================================================================

A detection and a decode result that are due in the same cycle leave on two
cycles, the decode result first. The queue behind ``p1_stb`` holds two words,
which is enough because detections are at least 3,072 samples apart and
decode results about 8,800 cycles apart.

3. Register ring
================

The ring is a 48-bit shift register. While ``ring_sen`` is high, every
``ring_clk`` edge shifts it towards bit 0: bit 47 takes ``ring_sdi``, and
``ring_sdo`` shows bit 0. An edge with ``ring_upd`` high and ``ring_sen`` low
copies bits [31:0] into the configuration and starts its transfer to the core,
and loads bits [47:32] with the status gathered since the previous update,
which is then cleared. A ring reset loads the configuration bits of the
chain with the reset values of the table below and clears its status bits,
so an update sent before any shift gives the core the reset configuration.
The ring reset is released through a two-flop synchronizer on ``ring_clk``,
so the chain ignores ``ring_sen`` and ``ring_upd`` on the first two
``ring_clk`` edges after ``ring_rst_n`` rises. The third edge is the first
that shifts or updates.

========= ================== ========= =============================================================
Bits      Field              Reset     Meaning
========= ================== ========= =============================================================
[15:0]    p1_thresh          0x0100    P1 detection threshold, in units of 1,024 of the metric
[29:16]   store_timeout      0x0190    store timeout in units of 1,024 cycles, 0 for none
[30]      loop_en            1         frequency loop enabled
[31]      reserved           0
[32]      p2_dropped         0         a P2 symbol was dropped (specification, section 6.5)
[33]      store_timeout_hit  0         the store was released by its timeout
[34]      car_error          0         a malformed carrier symbol (section 4.2)
[35]      req_error          0         a request with k\ :sub:`0` above K\ :sub:`max`
[36]      p1_decode_fail     0         a P1 decode failed
[37]      p1_detected        0         a P1 detection was made
[38]      p1_decoded         0         a P1 decode succeeded
[39]      core_reset         0         the core was reset and asked for the configuration
[40]      req_stale          0         a request named another P2 symbol than the one in the store
[47:41]   reserved           0
========= ================== ========= =============================================================

The configuration reaches the core a few ``core_clk`` cycles after the ring's
update has been synchronized, and takes effect at once. Until the first
transfer after a core reset, the core uses the reset values.

4. Ordering and collisions
==========================

4.1 Samples
-----------

Samples leave in the order in which they arrive. At most one sample is in
flight, and a sample is accepted at most once in 8 cycles. After a detection
no sample is accepted while the fine offset is computed and loaded. With
``smp_in_valid`` held high, the next sample is accepted 54 cycles after the
declaring sample (m\ :sub:`first` + 1023, specification, section 4.5) has left
``smp_out``, or 53 cycles with ``loop_en`` low, and the detection's ``p1_stb``
comes 54 cycles after that sample has left.

4.2 Carrier symbols
-------------------

A symbol begins on the first beat after ``car_tlast`` (or after reset). Its
kind is decided by ``car_tuser`` of that beat. Between symbols, ``car_tready``
is high only when the P1 spectrum buffer is free and the pair store is EMPTY or
no decode result is held, so that the first beat can be taken whatever its
kind. This holds from the first cycle after a decode too: a first beat that
waits while the decoder runs is taken only once the store is EMPTY, unless
the decode failed or a detection has cleared the result. Within a symbol it follows the symbol's kind:

============================ ==================================================
Symbol                       car_tready
============================ ==================================================
P1 part A                    on every other cycle
P2, admitted                 every cycle (the store is FILLING)
P2, dropped                  every cycle
============================ ==================================================

A P2 symbol whose ``car_tlast`` comes on another beat than the one computed
from its size (interface to specification section 6.1), or a symbol with a
reserved code, is malformed: its beats are accepted up to ``car_tlast`` and
dropped, ``car_error`` is set, and a store that was FILLING returns to EMPTY.
A P1 part A of other than 256 beats is treated alike and is not decoded.

4.3 Pair store ownership
------------------------

The pair store belongs to the P2 front end in EMPTY and FILLING and to the
interpolator in READY. The state changes to READY only once the last pair
write has completed, so the first request can read every pair. A release
takes effect only after the flagged request's last bank read has issued, and
only then can the next P2 symbol begin. Once a request with the release flag
and the store's tag has been accepted, no further request is accepted until
the store is READY again with a new symbol. A request offered right behind
the flagged one therefore waits for the next symbol and is answered from it.

A store that stays READY for ``store_timeout`` x 1,024 + 2 cycles is released
by its timeout, which sets ``store_timeout_hit``. Requests are no longer
accepted, and no bank read is issued after the timeout. Every beat of an
accepted request that has not been issued by then is answered with zero
estimates, in order, and the request's release flag has no further effect.
The banks return to the P2 front end at most 4 cycles after READY ends,
whatever ``est_tready`` does, so a stalled equalizer cannot stall the FFT
engine.

4.4 Requests
------------

``req_ready`` is high only in READY and when the request in progress has at
most four beats left to issue. After a timeout the zero beats of accepted
requests count as beats left to issue until ``est_tready`` lets them go, so
while the equalizer holds ``est_tready`` low no request for the next symbol
is accepted, and that symbol can time out unread. A request whose first
carrier lies above K\ :sub:`max` is answered with zero estimates and sets
``req_error``. Carriers above K\ :sub:`max` within a request are zero.

A request is served from the store only when its tag equals the tag of the
P2 symbol in the store. A request with another tag, such as a late request
for a symbol that its timeout has released, is answered with zero estimates
and no bank read, its release flag is ignored, and ``req_stale`` is set
(``req_error`` is not, whatever its first carrier). It is answered in order
and within the same latency as any other request.

4.5 P1 results
--------------

A detection clears the held decode result. Part A of the next P1 symbol waits
until the decoder has finished. A detection that is made while the decoder is
busy is reported, and the decoder's result, when it comes, is held as usual.

4.6 Resets
----------

============== ===========================================================================
Reset          Outcome
============== ===========================================================================
rst_n alone    Clears the core: derotator, P1 detector (which then zeroes its lines), P1 decoder,
               P2 front end, pair store (EMPTY), interpolator, decode result, core copy of the
               configuration (reset values). All core ports stop accepting. The core asks the
               ring for its configuration and sets ``core_reset``.
ring_rst_n     Sets the ring's shift register and configuration shadow to the reset values and
alone          clears the gathered status. The core keeps its configuration and its traffic, and
               ignores the ring until the reset has been released in both domains. The chain
               shifts or updates from the third ``ring_clk`` edge after the release (section 3).
both           Both of the above, and the configuration is the reset values on both sides.
============== ===========================================================================

A symbol cut by a core reset is not resumed. The first beat accepted after
the reset starts a new symbol, so the rest of the cut symbol arrives as a
short symbol of its own kind. A P2 rest is malformed and dropped, and a part A
rest of fewer than 256 beats is not decoded. Both set ``car_error``.

A configuration transfer that is under way when ``ring_rst_n`` is asserted
either completes with the whole word of the update that started it, or leaves
the core's configuration unchanged. The core never takes a cleared or partly
changed word, because the word in transit is held in a register that the ring
reset does not clear, until the core has acknowledged it.

A core reset also clears the ring's side of the status transfer at once (its
request synchronizer and acknowledge), and releases it on the second
``ring_clk`` edge after ``rst_n`` rises. No acknowledge of a request from
before the reset can therefore answer the core's first request after it, for
any ratio of the two clocks. The table below gives the outcome of each reset
during a transfer.

================================ ===============================================================
Reset during                     Outcome
================================ ===============================================================
status transfer, ``rst_n``       The events of the word in transit are reported or dropped. The
                                 core's first transfer after the reset reaches the ring with
                                 ``core_reset`` set, and a configuration transfer of the ring's
                                 latest update follows.
configuration transfer,          The ring holds its request and word until the core acknowledges
``rst_n``                        them, so the core takes the whole word after its reset, and the
                                 ``core_reset`` report brings the latest update again.
status transfer,                 The core holds its request until the ring, out of reset, takes
``ring_rst_n``                   the word, unless the ring had taken it already. In that case it
                                 is cleared with the gathered status.
configuration transfer,          The whole word or no change, as above. A new configuration
``ring_rst_n``                   request waits three ``ring_clk`` edges after the ring reset, by
                                 which time the core has dropped any acknowledge of the old one.
                                 This needs ``core_clk`` to be faster than ``ring_clk``.
================================ ===============================================================

After ``rst_n`` is released, ``smp_in_ready`` rises once the P1 detector has
zeroed its delay lines (512 cycles); ``car_tready`` and the request path are
ready within a few cycles. An access in the first cycle after a reset ends
is not accepted.
