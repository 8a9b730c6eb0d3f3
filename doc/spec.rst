.. ===========================================================================
.. spec.rst : Puckerbrush-PSYNC specification
.. ===========================================================================

==================================
Puckerbrush-PSYNC specification
==================================

1. Design
=========

Puckerbrush-PSYNC is the DVB-T2 preamble synchronizer and MISO channel
estimator of a terrestrial demodulator. It is one flat hard macro, ``psync``,
in IHP SG13G2, clocked by ``core_clk`` at 103 MHz (9.708 ns). It holds about
31,000 standard cells and eight single-port SRAMs.

Complex samples from the tuner (2x12 bits, at most 9.14 MS/s) enter on the
west edge. The derotator removes the carrier frequency offset and passes the
samples back out on the west edge to the FFT engine. The P1 detector watches
the derotated stream, finds each P1 symbol and measures its fractional
frequency offset, which it loads into the derotator. The FFT engine returns the
1K spectrum of P1 part A, from which the P1 decoder finds the integer carrier
offset and the S1 and S2 fields. The FFT engine then sends the P2 symbols of the
frame, shifted by the integer offset. The P2 front end turns their pilots into
pairs of channel responses, one for each transmitter, and writes them into the
pair store. The interpolator answers the equalizer's requests with both
transmitters' estimates, four carriers per clock. A register ring on its own
clock, ``ring_clk``, carries configuration and status.

The units are listed in the following table.

============== ================ ================================================ =======================
Unit           Module           Function                                         Rate
============== ================ ================================================ =======================
Derotator      ``psync_derot``  32-bit NCO, sine and cosine, complex multiply    one sample per 8 cycles
P1 detector    ``psync_p1det``  shift, delayed correlations, peak, fine offset   one sample per 8 cycles
P1 decoder     ``psync_p1dec``  spectrum buffer, offset scoring, DBPSK, S1, S2   one carrier per cycle
P2 front end   ``psync_p2fe``   lane alignment, pilots, reference sign, pairs    four carriers per cycle
Pair store     ``psync_pairs``  five pair banks, store state, bank ports         one access per bank
Interpolator   ``psync_interp`` request decode, bank reads, interpolation        four carriers per cycle
Register ring  ``psync_ring``   serial chain on ``ring_clk``, crossings          one bit per ring cycle
============== ================ ================================================ =======================

The ports, the register ring and the outcome of every request that can meet
another one are specified in the interface document (Puckerbrush-PSYNC
interface). This document gives the function and the arithmetic, from which
the NumPy model (``model/``) and the RTL are bit-exact.

2. Number formats
=================

2.1 Conventions
---------------

Every value is a two's complement integer. A complex value is packed as
{I, Q}, with I in the upper half. Two operations are used throughout.

``rnd(v, k)`` divides by 2\ :sup:`k` and rounds to the nearest integer, with
ties away from zero::

    rnd(v, k) = sign(v) * floor((|v| + 2^(k-1)) / 2^k)      for k >= 1

``sat(v, w)`` limits v to the range of a w-bit signed number,
-2\ :sup:`w-1` to 2\ :sup:`w-1` - 1.

Sums that are stated as exact never overflow their register, which is wide
enough for the worst case given.

2.2 Sine and cosine
-------------------

Both the derotator and the P1 detector use one table of 257 entries::

    T[k] = rnd_real(2047 * sin(2 * pi * k / 1024))          k = 0 .. 256

where ``rnd_real`` rounds to the nearest integer with ties away from zero. For
a 10-bit phase p with quadrant q = p[9:8] and index i = p[7:0]::

    sin(p) = T[i], T[256 - i], -T[i], -T[256 - i]            for q = 0, 1, 2, 3
    cos(p) = sin((p + 256) mod 1024)

The values lie in -2047 to 2047 and fit 12 bits.

3. Derotator
============

3.1 Function
------------

The derotator multiplies every accepted sample x\ :sub:`n` (2x12) by
exp(-j 2 pi phi\ :sub:`n` / 2\ :sup:`32`), where phi is a 32-bit phase
accumulator and F a 32-bit frequency word::

    p      = phi_n[31:22]
    c, s   = cos(p), sin(p)
    y_I    = sat(rnd(x_I * c + x_Q * s, 11), 12)
    y_Q    = sat(rnd(x_Q * c - x_I * s, 11), 12)
    phi_(n+1) = (phi_n + F) mod 2^32

After a core reset phi and F are zero.

3.2 Frequency load
------------------

When the P1 detector declares a detection at sample m (section 4.5) and the
loop is enabled (``loop_en``), it computes F' = (F + 64 * theta) mod
2\ :sup:`32`, with theta its fine offset (section 4.6) sign-extended, and
loads F' into the derotator before the next sample is accepted. The load
writes F from a register, and the phase accumulator adds the new F in the
cycle that follows, so no adder stands between the loaded value and the
accumulator. The model states it by sample: phi\ :sub:`m+1` = phi\ :sub:`m`
+ F, and phi\ :sub:`m+2` = phi\ :sub:`m+1` + F'.

3.3 Flow control
----------------

One sample is in flight at a time. A sample is accepted on ``smp_in`` only
when the previous one has left on ``smp_out``, the P1 detector has finished
with the previous one, and at least 8 cycles have passed since the previous
acceptance. The input rate is therefore at most one sample in 8 cycles
(12.9 MS/s), above the 9.14 MS/s that the tuner delivers. A stall of
``smp_out_ready`` stalls the input, so the P1 detector and the FFT engine see
every sample exactly once, in the same order.

4. P1 detector
==============

4.1 Samples
-----------

The detector counts the samples that leave the derotator from m = 0 after
each core reset. It reduces each derotated sample to 10 bits and shifts it
down by one P1 carrier spacing (f\ :sub:`SH` = 1/(1024 T) in ETSI EN 302 755,
clause 9.8.2.4)::

    x_m    = sat(rnd(y_m, 2), 10)                         (I and Q alike)
    p      = m mod 1024
    c, s   = cos(p), sin(p)
    z_m_I  = sat(rnd(x_m_I * c + x_m_Q * s, 11), 10)
    z_m_Q  = sat(rnd(x_m_Q * c - x_m_I * s, 11), 10)

Samples before m = 0 read as zero, which is what the zeroed delay lines hold.

4.2 Correlation products
------------------------

The B-A branch correlates across the lag of 482 and the C-A branch across 542.
The C-A branch is computed 964 samples late, so that both branches peak on the
same sample::

    b_m = z_m * conj(x_(m-482))
    a_m = z_(m-1506) * conj(x_(m-964))

Each product is formed exactly (21 bits) and stored as
``sat(rnd(v, 5), 16)`` for I and Q, and the moving sums add the stored
values. The shift of z\ :sub:`m-1506` uses
the phase (m - 1506) mod 1024, which is (m + 542) mod 1024.

4.3 Moving sums
---------------

The moving sums are exact, 26 bits wide (the worst case is 542 x 16,384)::

    SB_m = sum of b_(m-i) for i = 0 .. 481
    SA_m = sum of a_(m-i) for i = 0 .. 541

Each is kept by adding the new product and subtracting the one that leaves the
product line (482 and 542 entries). Because the product line starts zeroed,
the sums start at zero.

4.4 Metric
----------

The metric is unsigned, 27 bits::

    M_m = |SA_m_I| + |SA_m_Q| + |SB_m_I| + |SB_m_Q|

4.5 Peak search
---------------

The threshold is THR = ``p1_thresh`` x 1024, from the ring. The search has
three states.

====== ===================================================================
State  Action for sample m
====== ===================================================================
IDLE   If M\ :sub:`m` >= THR: best = M\ :sub:`m`, m\ :sub:`best` = m, keep SA and SB, m\ :sub:`first` = m, go to SEARCH
SEARCH If M\ :sub:`m` > best: best, m\ :sub:`best`, SA and SB are replaced. At m = m\ :sub:`first` + 1023, after that comparison, the detection is declared and the state goes to HOLD
HOLD   Nothing for 2,048 samples after the declaration, then IDLE
====== ===================================================================

The detection reports m\ :sub:`best` mod 2\ :sup:`22`, which is the last
sample of part B in an undisturbed channel, and theta from the sums kept at
m\ :sub:`best`.

4.6 Fine offset
---------------

The fine offset is the phase of the product of the B-A sum and the conjugate
C-A sum, whose total lag of 1,024 samples makes an integer carrier offset add
whole turns::

    a   = sat(rnd(SB_best, 8), 17)
    b   = sat(rnd(SA_best, 8), 17)
    P   = a * conj(b)                      (exact, 35 bits)

theta is the angle of P in units of 2\ :sup:`-16` turn, from 16 iterations of
a vectoring CORDIC on 38-bit registers::

    if P_I < 0:  X, Y, z = -P_I, -P_Q, 32768   else  X, Y, z = P_I, P_Q, 0
    for i = 0 .. 15:
        if Y > 0:  X, Y, z = X + (Y >> i), Y - (X >> i), z + A_i
        else:      X, Y, z = X - (Y >> i), Y + (X >> i), z - A_i
    theta = z as a 16-bit signed number (wrapping)

where ``>>`` is an arithmetic shift (floor) and A\ :sub:`i` =
rnd_real(65536 * atan(2\ :sup:`-i`) / (2 pi)). A positive theta means that the
residual offset is positive, and the loop adds 64 x theta to F
(section 3.2).

A zero P has no angle, and the iterations above would turn it by -A\ :sub:`i`
at every step, to -18,182. P is zero when either kept sum rounds to zero, as
on a silent input with ``p1_thresh`` 0. For P = 0 the fine offset is
therefore zero, and such a detection leaves F unchanged (design review F16).

5. P1 decoder
=============

5.1 Spectrum buffer
-------------------

The FFT engine sends the 1K spectrum of P1 part A, which is the derotated
samples m\ :sub:`best` - 1,505 to m\ :sub:`best` - 482, as 256 beats of four bins,
in order of frequency from -512 to 511 (bin i is frequency i - 512). The P1
carrier k (0 to 852) of ETSI EN 302 755, clause 9.8.2.1, lies in bin k + 86 + d,
where d is the integer carrier offset. The buffer writes two bins a cycle, so
part A is accepted on every other cycle. Bins 2w and 2w + 1 share word w.

5.2 Offset scoring
------------------

Every offset d from -64 to 64 gets the score::

    score(d) = sum over the 384 active carriers k of  |X_(k+86+d)_I| + |X_(k+86+d)_Q|

The score is exact and unsigned (23 bits). ``OFFSET_LANES`` lanes score that
many offsets in one pass over the buffer. Pass j scores the offsets
-64 + j x ``OFFSET_LANES`` upwards, and ceil(129 / ``OFFSET_LANES``) passes
score all 129. The offset with the highest score wins, and of equal scores the
lowest offset.

5.3 Demodulation
----------------

The 384 active carriers k\ :sub:`0` < ... < k\ :sub:`383` are read in order
from bins k\ :sub:`i` + 86 + d. Each is compared with the one before it::

    D_i    = X_i_I * X_(i-1)_I + X_i_Q * X_(i-1)_Q           (exact)
    bit_i  = 1 if D_i < 0, else 0                           i = 1 .. 383

By ETSI EN 302 755, clause 9.8.2.2, the signalling bits are differentially
encoded and then scrambled, so bit\ :sub:`i` is signalling bit i XOR
e\ :sub:`i` XOR e\ :sub:`i-1`, where e is the P1 scrambling sequence of that
clause. The decoder XORs each bit with c\ :sub:`i` = e\ :sub:`i` XOR
e\ :sub:`i-1`, which gives the signalling bits s\ :sub:`1` to s\ :sub:`383`.
Bit 0 needs the absolute reference and is not used.

5.4 S1 and S2
-------------

Each S1 pattern j (0 to 7) is counted over the 127 bits that carry it, and each
S2 pattern (0 to 15) over its 256 bits::

    n1(j) = matches of s_1 .. s_63 with S1_j[1 .. 63] + matches of s_320 .. s_383 with S1_j[0 .. 63]
    n2(j) = matches of s_64 .. s_319 with S2_j[0 .. 255]

The highest count wins, and of equal counts the lowest index. The decode
succeeds when n1 >= 96 and n2 >= 192. Then the integer offset d, S1 and S2 are
reported and held for the P2 front end (section 6.5). A failed decode is
reported too, with the winning offset, patterns and counts, and clears the held
result.

5.5 Timing
----------

A scoring pass reads 852 + ``OFFSET_LANES`` bins, one a cycle, and then
compares the lanes one a cycle. The demodulation pass reads the 384 active
carriers, one every two cycles. The cycles from the last part-A beat to the
decode result at the decoder are given in the following table (unit testbench
of the decoder). ``p1_stb`` carries the result 4 cycles after the table's
count, so the design's 16 lanes give 8,819 cycles at the ports.

============== ======= ============
OFFSET_LANES   Passes  Cycles
============== ======= ============
16             9       8,815
32             5       5,411
64             3       3,757
============== ======= ============

Part A of the next P1 symbol is not accepted until the decode has finished.
The decoder shows the spectrum buffer free only from the cycle after it has
passed its result to the P2 front end, so that a free buffer always comes
with the result that goes with it (design review F14).

6. P2 front end
===============

6.1 Carrier order
-----------------

For a P2 symbol of N points and K\ :sub:`max` + 1 carriers (section 6.6), the
FFT engine moves its window by d x N / 1024 bins and sends the bins from the
multiple of four at or below the bin of carrier 0. The P2 front end drops the
leading bins::

    lead = (N / 2 - K_max / 2 + d * N / 1024) mod 4

and rotates the lanes, so that its internal beats hold carriers 4b to 4b + 3.
The symbol takes ceil((lead + K_max + 1) / 4) beats, the last with
``car_tlast``. A 32K symbol in extended carrier mode takes 6,961 beats and is
accepted without a stall.

6.2 Pilots and reference sign
-----------------------------

In MISO the P2 pilots are the carriers k with k mod 3 = 0 (ETSI EN 302 755,
clause 9.2.6). Other pilots (the extended bands and the extra MISO edge
pilots) are not used. Each pilot's received value v\ :sub:`k` loses its reference
sign::

    r_k   = w_k xor pn_l
    u_k   = sat(-v_k, 14) if r_k = 1, else v_k                 (I and Q alike)

w is the reference sequence of ETSI EN 302 755, clause 9.2.2. Its first bit
falls on carrier 0 of the extended carrier mode, so in normal mode of 8K, 16K
and 32K carrier k takes bit k + K\ :sub:`ext` (48, 144 and 288). w\ :sub:`k`
above means that bit, and
pn\ :sub:`l` is bit l of the frame's PN sequence, where l counts the P2
symbols since the decode result that they use (section 6.5).

6.3 Pairs
---------

The second transmitter inverts the P2 pilots with k mod 6 = 3 in MISO
(ETSI EN 302 755, clause 9.2.8). Pair m
is formed from carriers 6m and 6m + 3, and its sum and difference are twice the
two transmitters' responses::

    S_m = u_(6m) + u_(6m+3)            D_m = u_(6m) - u_(6m+3)          (15 bits, exact)

K\ :sub:`max` is a multiple of 6 in every mode, so carrier K\ :sub:`max` has no
partner above it. The last pair, m = K\ :sub:`max` / 6, is formed at
``car_tlast`` from carrier K\ :sub:`max` and carrier K\ :sub:`max` - 3::

    S_last = u_(Kmax) + u_(Kmax-3)     D_last = u_(Kmax) - u_(Kmax-3)

In both, the difference takes the pilot on the multiple of 6 less the other
one, because the second transmitter's pilot is inverted only on the other
one. The last pair therefore gives the second transmitter's response with
the same sign as every other pair.

Pair m measures the channel about carrier 6m + 1.5, midway between its two
pilots, and the last pair about K\ :sub:`max` - 1.5. Section 8.1 places each
pair on a whole carrier.

A 32K symbol in extended mode gives 4,641 pairs.

6.4 Pair writes
---------------

Pair m is written to bank m mod 5 at word m div 5, as
{S\ :sub:`I`, S\ :sub:`Q`, D\ :sub:`I`, D\ :sub:`Q`}, each 16 bits and
sign-extended. At most one pair is completed per beat, so each bank takes at
most one write a cycle.

6.5 Decode result and P2 symbols
--------------------------------

A decode result is held from a successful decode until the next core reset,
the next detection, or a failed decode. It admits N\ :sub:`P2` P2 symbols
(section 6.6, for the size of each symbol), numbered l = 0 onwards. Every
symbol with a P2 code that begins while a result is held takes the next l,
also one that turns out malformed or is dropped. A 1K to 4K symbol with the
extended bit has a P2 code, so it takes its l and counts as a P2 symbol for
``p2_dropped`` although it is malformed. A P2 symbol that arrives while no
result is held, or whose l is N\ :sub:`P2` of its own size or more, is
accepted at full rate and dropped, and the sticky status bit ``p2_dropped``
is set. A detection clears the result for a P2 symbol whose first beat is
taken 2 cycles or less before the detection's ``p1_stb``, or after it, so
that symbol is dropped. One whose first beat is taken 3 or more cycles before
that ``p1_stb`` is admitted.

6.6 Symbol sizes
----------------

The sizes follow ETSI EN 302 755, clauses 9.5 and 8.3. The ``car_tuser``
code is given in the interface document.

====== ========== ====================== ================ =========
Size   N          K\ :sub:`max` normal   K\ :sub:`max`    N\ :sub:`P2`
                                         extended
====== ========== ====================== ================ =========
1K     1,024      852                    (none)           16
2K     2,048      1,704                  (none)           8
4K     4,096      3,408                  (none)           4
8K     8,192      6,816                  6,912            2
16K    16,384     13,632                 13,920           1
32K    32,768     27,264                 27,840           1
====== ========== ====================== ================ =========

7. Pair store
=============

The pair store holds one P2 symbol in five banks of 1,024 words (5,120 pairs).
Its state is EMPTY, FILLING or READY.

======= ============================================== ========================
State   Entered                                        Left
======= ============================================== ========================
EMPTY   after reset, release or timeout                first beat of an admitted P2 symbol
FILLING first beat of an admitted P2 symbol            last pair write completed (READY), or a
                                                       malformed symbol (EMPTY)
READY   last pair write completed                      release or timeout
======= ============================================== ========================

Requests are accepted only in READY. The equalizer releases the store by the
release flag of its last request, and the release takes effect once that
request's last bank read has been issued. No request is accepted behind the
flagged one until the next symbol is READY. The store keeps the tag of its
symbol (``car_tuser``), and a request with another tag is answered with zero
estimates without a bank read, so a late request never reads the next
symbol and never releases it.

A store that stays READY for the time given in the Puckerbrush-PSYNC
interface, section 4.3, is released by its timeout and sets the sticky bit
``store_timeout_hit``. The interpolator then
issues no further bank read, answers the unissued beats of accepted requests
with zero estimates, and hands the banks back within 4 cycles, whether or not
the equalizer takes its beats. Writes and reads therefore never meet on one
bank, and a stalled equalizer cannot stall the FFT engine.

8. Interpolator
===============

8.1 Estimates
-------------

Pair m is placed on carrier 6m + 2, half a carrier above its centre, and the
last pair, m = M = K\ :sub:`max` / 6, on carrier K\ :sub:`max` - 1, also half a
carrier above its centre. Carrier k lies between pairs p and p + 1, at f
sixths from pair p. Each transmitter's estimate is interpolated and rounded
once::

    q    = max(k - 2, 0)
    p    = q div 6
    f    = q mod 6                          for p < M - 1
    f    = min(2 * (q mod 6), 6)            for p = M - 1
    H1_k = sat(rnd_div((6 - f) * S_p + f * S_(p+1), 12), 14)
    H2_k = sat(rnd_div((6 - f) * D_p + f * D_(p+1), 12), 14)

where ``rnd_div(v, 12)`` divides by 12 and rounds to the nearest integer with
ties away from zero. For f = 0 pair p + 1 is not read, and for f = 6 pair p is
not read. A carrier above K\ :sub:`max` gives zero estimates.

The edges of the symbol have rules of their own. Carriers 0, 1 and 2 take
pair 0 alone. Pair M - 1 stands on carrier K\ :sub:`max` - 4 and the last pair
on K\ :sub:`max` - 1, three carriers apart, so f steps by two between them,
and carriers K\ :sub:`max` - 1 and K\ :sub:`max` take the last pair alone.

Releases up to 1.2 placed pair m on carrier 6m, 1.5 carriers below the point
that it measures (design review F15). Placing it on 6m + 1, half a carrier
below, gives the same error as 6m + 2 within 0.01 points in every case of
section 8.3, as the symmetry of the two places leads one to expect. Carrier
6m + 2 is chosen because k - 2 keeps the parity of k, so the interpolator
divides k / 2 - 1 by 15 without a borrow into the lowest bit.

8.2 Pipeline
------------

A request names its first carrier and its number of beats (interface
document). Each beat covers four consecutive carriers, which need at most three
consecutive pairs, in three different banks. The pipeline is planned as
follows.

===== ===========================================================
Cycle Stage
===== ===========================================================
0     request handshake
1     request register, first carrier
2     pair index and bank index (division by 6 and by 5)
3     SRAM address and enable registers, read issued
4     read data registered at each bank's pins
5     five-way crossbar
6, 7  interpolation, rounding and saturation
8     output register, first beat valid
===== ===========================================================

``req_ready`` is registered. It is high only in READY, when the request in
progress has at most four beats left to issue, and when no request is on its
way from the handshake to the issue of its first beat. A request taken in
cycle 0 issues its first beat at the end of cycle 2, so ``req_ready`` is low
in cycles 1 and 2 and the next handshake comes in cycle 3 at the earliest.
While READY, ``req_valid`` and ``est_tready`` stay high, back-to-back requests
of N beats are therefore taken every max(N, 3) cycles, and each reads the
banks in N consecutive cycles. Requests of one and two beats leave two and one
idle read cycles each, and from three beats on the reads follow without a
gap. The rates are given in the following table.

======= ==================== =============== =======================
Beats   Handshakes per cycle Reads per cycle Idle cycles per request
======= ==================== =============== =======================
1       1/3                  1/3             2
2       1/3                  2/3             1
3       1/3                  1               0
N > 3   1/N                  1               0
======= ==================== =============== =======================

The second request of a burst can be taken up to two cycles ahead of this
rate, because the first one found the beat issue idle. It then waits for the
first one's last beat. Estimate beats leave with the spacing of the reads,
five cycles after them. While ``est_tready`` is high, the first beat of every
request leaves at most 10 cycles after its handshake. An output buffer takes
the beats that are in flight when ``est_tready`` falls.

8.3 Estimation error
--------------------

A single path delayed by tau samples from the start of the FFT window turns
the channel by w = 2 pi tau / N per carrier. For a path of the first
transmitter, with pilots 3 carriers apart, the half sum of a pair is the
path's response at 6m + 1.5 times cos(1.5 w), and the half difference is
j sin(1.5 w) times that response, from the path's slope across the pair. The
half difference is the second transmitter's estimate, so that term leaks into
it. For a path of the second transmitter the two halves swap roles. For
carrier 6p + 2 + f, with t = f / 6, the error relative to the path's amplitude
is::

    e_own(f)  = | cos(1.5 w) * ((1 - t) * exp(j w (f + 0.5)) + t * exp(-j w (5.5 - f))) - 1 |
    e_leak(f) = sin(1.5 w) * | (1 - t) + t * exp(-j 6 w) |

The figure inside the symbol is the rms over f = 0 to 5. Carriers 0 and
K\ :sub:`max` take a pair 1.5 carriers away, where both terms come to
sin(1.5 w), and the figure with edges counts four carriers at that error out
of the 853 of a 1K symbol, the shortest. The rounding of pilots and estimates
moves an estimate by at most 1.42 units (half a unit in each part, twice),
0.12 points at the test amplitude of 1,253, so the bound adds 0.2 points to
the figure with edges and is rounded up to a tenth of a point. The model's
figures are the largest of 1K, 8K and 32K extended, for one path of
amplitude 0.75 at a level of 1,500 without noise (model test
``test_estimates_against_delay``, which holds both transmitters to the
bounds). The own error of each transmitter's estimate is given in the
following table.

======== ======== =========== ======== ============ ============ ============
Delay    Inside   With edges  Bound    Model, 6m+2  Model, 6m+1  Model, 6m
======== ======== =========== ======== ============ ============ ============
N/256    1.25%    1.28%       1.5%     1.26%        1.27%        3.69%
N/64     6.32%    6.40%       6.7%     6.34%        6.33%        14.99%
N/32     18.10%   18.21%      18.5%    18.09%       18.10%       31.32%
======== ======== =========== ======== ============ ============ ============

The leakage into the other transmitter's estimate does not depend on where
the pairs are placed and is given in the following table. It is the price of
the half difference, which the requirements fix, and stays.

======== ======== =========== ======== ============
Delay    Inside   With edges  Bound    Model
======== ======== =========== ======== ============
N/256    3.67%    3.68%       3.9%     3.68%
N/64     14.27%   14.30%      14.6%    14.28%
N/32     25.96%   26.04%      26.3%    25.98%
======== ======== =========== ======== ============

Both figures scale with each path's amplitude, so for several paths every
path adds its own share, and a pre-echo (tau below zero) gives the figures of
the same delay after the window start.

9. Register ring
================

The ring is a 48-bit shift register on ``ring_clk`` (interface document for the
map). Configuration crosses into ``core_clk`` by a four-phase request and
acknowledge, idle at zero on both sides, with the data held until it is
acknowledged. Status crosses back the same way. Status events that arrive
faster than the ring can take them are merged into sticky bits and never lost.

A ring reset alone leaves the core's configuration and traffic unchanged. A
core reset alone clears the core and its copy of the configuration (which then
takes its reset values), and the core raises one request for a fresh copy,
which the ring answers with a configuration transfer.

Each side of a handshake is cleared by the reset of the side that raises the
request, so that no acknowledge can outlive the request it answers. The
status acknowledge in the ring is therefore also cleared by ``rst_n``, through
a ``ring_clk`` reset synchronizer of its own, which asserts at once and
releases on the second ring edge after ``rst_n`` rises. This does not depend
on the ratio of the two clocks. The configuration acknowledge in the core is
dropped within four ``core_clk`` cycles of a ring reset, and the ring waits
three ``ring_clk`` edges after its reset before a new request, which holds
while ``core_clk`` is faster than ``ring_clk`` (4.1 times at the nominal
frequencies). A core reset that asserts in the ``ring_clk`` cycle in which the
ring takes a status word can leave each event bit of that word gathered or
not. The events were raised before the reset, which clears the core, so
either outcome is allowed.

10. Memories
============

Eight single-port SRAMs of the kit stand behind wrappers, which tie ``A_DLY``
to 1 and the BIST inputs inactive. Every read data output goes straight into a
register placed at the macro's pin edge.

=============== ================================== ===================================================== ========================
Instance        Macro                              Word                                                  Entries
=============== ================================== ===================================================== ========================
Sample line     RM_IHPSG13_1P_512x64_c2_bm_bist    three samples of 2x10 bits, lane i at [20i+19:20i]    1,536 (1,507 used)
Product line    RM_IHPSG13_1P_512x64_c2_bm_bist    two products of 2x16 bits, entry 2w at [31:0]         1,024 (542 C-A, 482 B-A)
P1 spectrum     RM_IHPSG13_1P_512x64_c2_bm_bist    bins 2w at [27:0] and 2w + 1 at [55:28]               1,024 bins
Pair bank 0-4   RM_IHPSG13_1P_1024x64_c2_bm_bist   {S_I, S_Q, D_I, D_Q}, 16 bits each                    5,120 pairs
=============== ================================== ===================================================== ========================

Sample m is written at slot m mod 1,536 (word slot div 3, lane slot mod 3) with
a bit mask. The product line holds the C-A product of sample m in entry
m mod 542 and its B-A product in entry 542 + (m mod 482), written with a bit
mask. After every
core reset the detector writes zeros through both lines (512 cycles) before
``smp_in_ready`` rises.

11. Clocks, resets and test
===========================

``core_clk`` (103 MHz) and ``ring_clk`` (25 MHz) are asynchronous. ``rst_n``
and ``ring_rst_n`` are asserted asynchronously and released through two-flop
synchronizers of their own domains. ``ring_rst_n`` is also synchronized into
``core_clk`` and blocks configuration loads while it is asserted. In
``scan_mode`` the reset synchronizers are bypassed, so that the reset pins
control the flops.

``core_clk`` enters at the southwest corner. A trunk of four placed buffers
(sg13g2_buf_16) runs from the pin north past the south SRAMs' keep-out, east
along the south band and north through the corridor of row 2, to the root in
the middle of channel A, with a buffer at each bend and at most 1 mm apart.
A tap on the corridor run drives the 1,561 sinks below row 2 (derotator, P1
detector, P1 result registers, reset synchronizers). Pads in front of the tap
bring its registers to the root's arrival. The trunk, the pads and the first
branches below the root and the tap are routed on Metal4 and Metal5 at
double width and spacing, and every clock net above the leaves keeps to
those two layers.

Below the root and the tap the tree builder makes the branches and leaves,
with clusters of at most 8 sinks (the kit's fanout limit) and bounded skew.
The trees behind the clock gates are built first, so that the branches above
them are balanced against their delay. The SRAM clock pins are taken off the
clock before the tree is built and hung on the register tree afterwards, at
most 0.4 ns ahead of the registers that take their read data, which helps
both the late read data and the long hold at the SRAM inputs. A tree net is
taken for an SRAM only if its new load leaves the registers' spread within
the tree builder's bound of 0.30 ns (or within 10 ps of the spread before),
because a weak padding buffer that takes the load delays every register
below it. ``ring_clk``
has a small tree of its own near the west edge. The insertion delay must stay
within 2.7 ns and the skew within 0.6 ns at the slow corner.

The following table gives the delays along the trunk at the slow corner,
from the flow's extraction of the routed layout (commit 14037bd).

================== ==========
Point              Arrival
================== ==========
Root input         0.54 ns
Root output        0.73 ns
Tap output         0.88 ns
Registers          1.60 to 1.77 ns
================== ==========

Scan is full scan with eight chains, seven on ``core_clk`` and one on
``ring_clk``. Clock gates are the kit's gate with a test enable
(sg13g2_slgcp_1), driven by ``scan_en`` (section 11.4).

11.1 Reset trees
----------------

Each reset has a buffer tree of its own, built by the flow right after
global placement and the scan stitching, before any timing or design rule
repair. Its buffers, its nets and the synchronizer's bypass are marked
``dont_touch``, so the repairs of placement, clock tree and routing leave
them as built and detailed placement only legalizes them. The synthesis' own
buffers on these nets are removed first.

The synchronizer's two flops stay where global placement put them, beside
their scan neighbours, and move only out of a keep-out. The bypass
(sg13g2_mux2_2) stands next to the second flop, so that the flop's output
net stays short and needs no repair. In the functional mode the release
leaves the second flop on a clock edge, passes the bypass and enters the
root. In ``scan_mode`` the bypass selects the reset pin, which reaches it
through a trunk of sg13g2_buf_8 repeaters, run north along the west edge and
then east. Shift and capture therefore use the same tree as the functional
mode, and differ from it only ahead of the bypass. The pin trunk also
carries the asynchronous assertion to the synchronizer flops. Both paths
are bounded by the 9.7 ns on the reset pins.

The loads are cut into groups by recursive bisection. Each cut may move up
to half a group from the middle, to the widest gap between neighbouring
loads in that window, so that no branch spans two separate clusters of
flops. The cut runs across the axis with the wider gap where that gap is at
least 40 um (twice the SRAM keep-out), and across the longer side of the
group otherwise. Every buffer above the leaves drives at least two
branches, so no buffer only repeats another.

The buffers are placed from the root down. Each one stands at the point of
its loads' bounding box nearest its driver. Anywhere in that box its own net
keeps its half-perimeter, and there its input wire is shortest. A point on
the line of a keep-out's edge is taken instead where it needs less wire to
the driver and the loads, counted the long way round any SRAM that stands
across a straight run, because the SRAMs close Metal1 to Metal4. This
brings the nets that cross an SRAM row to the corridors beside it. No buffer
stands in an SRAM keep-out or in the placement blockage below row 2, where
the legalizer would move it far from its loads. Every load lies exactly as
many levels below the bypass as the plan has. The following table gives the
plan for the synthesis of release 2.0.

================== ========================== ==========================
Item               Core reset                 Ring reset
================== ========================== ==========================
Synchronizer       ``u_core_reset_sync``      ``u_ring.u_ring_reset_sync``
Bypass             sg13g2_mux2_2              sg13g2_mux2_2
Loads              2,442 flops                94 flops, the status reset
                                              gate and the core's copy of
                                              the ring reset
Levels             7                          3
Fanout per level   2, 2, 2, 2, 4, 8, 8        2, 8, 8
Buffers per level  sg13g2_buf_16 on levels    sg13g2_buf_4, then
                   1 to 5, sg13g2_buf_8,      sg13g2_buf_2 on levels 2
                   sg13g2_buf_4               and 3
Farthest load      1.9 ns expected,           0.7 ns expected,
                   2.5 ns at most             1.0 ns at most
Pin trunk          4 repeaters over 1,600 um, 3 repeaters over 1,120 um,
                   1.2 ns expected, 1.5 ns    1.1 ns expected, 1.5 ns
                   at most                    at most
================== ========================== ==========================

Every net in the design is held to 0.3 pF. Sign-off reads the routes at the
slow RC corner with 1.12 times the extracted capacitance, so a tree net may
carry 0.27 pF as extracted. Less the two sg13g2_buf_16 inputs of a two-way
net (0.032 pF), that is about 1.36 mm of signal wire at 0.173 fF/um. The
core's flops spread over 2.4 x 1.4 mm in three regions (south of row 2,
west of it and between the rows), so a net from one buffer to four or more
branches across a quarter of the core runs longer than that. The four upper
levels therefore split in two, which halves the region at each level, and
only the nets of the first two levels cross a row. Below them, a level-5
group of about 150 flops covers some 0.1 mm\ :sup:`2`, where fanouts of 4, 8
and 8 keep each net to a few hundred micrometres. Seven levels of fanout 2,
2, 2, 2, 4, 8 and 8 serve up to 4,096 loads. The ring's flops lie within
about 150 um of each other, so three levels of sg13g2_buf_2 and sg13g2_buf_4
reach its 96 loads. The tree check reports the largest net of each level
against the limit, on the slow extraction once the layout is routed.

Every hop of a pin trunk, from a driver to the farthest load of its net, is
at most 500 um. Each sg13g2_buf_8 then drives at most about 0.1 pF, and the
trunk adds about 0.3 ns a hop.

The expected delay is the sum of the levels in the placement estimate at the
slow corner. The two levels whose nets cross a row take about 0.5 ns each,
the other sg13g2_buf_16 levels 0.12 to 0.20 ns, the sg13g2_buf_8 level 0.12
ns and the leaves up to 0.23 ns, about 1.9 ns in all. The estimate leads the
wires round the SRAMs further than the router does, and the extracted
routes of the same layout give 1.34 ns. The recovery budget of
the functional mode is the period less the uncertainty (0.3 ns), the
recovery time (0.56 ns), the synchronizer's clock to output (0.63 ns), the
bypass (0.39 ns) and the tree, which leaves about +5.9 ns against the
required +4.0 ns. The tree's limit of 2.5 ns keeps it above +4.0 ns with 1.3
ns to spare for the clock skew and the routed wires. In shift and capture
the 9.7 ns bound counts from the mean clock arrival (section 11.3), so the
bound less that arrival (about 1.7 ns), the recovery time, the pin trunk,
the bypass and the tree leaves about +4.0 ns with the expected delays. There
the trunk and the tree together must stay within about 3.0 ns, which the
limits of the two do not ensure. The timing of every mode after each stage
(section 11.2) holds it.

The status handshake's reset from the core reset (finding F13) passes its
own ``ring_clk`` synchronizer, its bypass and an AND gate with the ring reset
to three flops, and needs no tree. The tree buffers are not scan elements.

11.2 Timing of every mode in the flow
-------------------------------------

The flow times setup, hold, recovery and removal in each of the three modes
at both corners, with the sign-off constraints, after placement, after the
clock tree and after the repairs on the detailed routes. The next stage
starts only when every mode meets its margin. The checks are judged as the
following table shows.

================== ============================ ============================
Stage              Judged                       Reported only
================== ============================ ============================
Placement          setup, recovery              hold and removal, whose
                                                ideal clocks mean nothing
Clock tree         setup, hold, SRAM input      recovery at the fast corner
                   hold, recovery, removal
Routing            the same, on the extracted   recovery at the fast corner
                   routes
================== ============================ ============================

The routed layout must meet the sign-off margins: func setup at least +1.0
ns at the slow corner, hold at least +0.10 ns on every SRAM input and at
least zero elsewhere at the fast corner, and recovery at least +4.0 ns at
the slow corner in every mode. Removal must be met in every mode, in shift
and capture against the tester's reset edges of section 11.3. An earlier
stage is held to the routed margin less the least gain in func setup that
has been measured from that stage to the routed layout, so that a layout
which cannot close stops early and one that can is not stopped. Recovery
keeps +4.0 ns at every stage, because no stage after placement changes the
trees, except after the clock tree in shift and capture. There the
estimated reset wires read 1.1 ns worse than the extracted ones, so that
stage keeps +3.0 ns. The measured gains are kept with the margins in the flow's settings.

11.3 Reset pins in shift and capture
------------------------------------

In ``scan_mode`` the bypasses take ``rst_n`` and ``ring_rst_n`` past their
synchronizers, so that a reset edge at a pin reaches the flops of both
clocks with no clock edge between, and the tester must time it. The tester
holds both reset pins high through shift and through every capture cycle.
It asserts and releases a reset only while both clocks stand still, and
keeps the times of the following table at the pins.

=================================================== ==========
Interval                                            Least time
=================================================== ==========
Last rising edge of either clock to a reset edge    10 ns
Reset edge to the next rising edge of either clock  10 ns
Reset low                                           40 ns
=================================================== ==========

The times follow from the reset paths and the clock insertion of the layout
of run R11 at the slow corner. A release reaches the farthest core flop 2.55
ns after ``rst_n`` (pin trunk 1.01 ns, bypass, tree 1.30 ns), while
``core_clk`` reaches the flops 1.6 to 1.7 ns after its pin. It reaches the
farthest ring flop, in the status handshake, 1.91 ns after ``ring_rst_n``,
while ``ring_clk`` takes about 0.7 ns. With the recovery time (0.25 ns) and
the setup uncertainty (0.3 ns), the release must come 1.5 ns before the next
``core_clk`` edge and about 1.8 ns before the next ``ring_clk`` edge. The
shortest reset paths end at the synchronizer flops, which ``rst_n`` reaches
through its trunk alone in 0.92 ns, before ``core_clk`` arrives there at
1.62 ns, so with the removal time and the hold uncertainty a reset edge must
come 0.6 ns after the last clock edge. The tester's 10 ns, a quarter of the
test cycle, covers each of these with wide margin. The low time of one test
cycle lets the assertion reach every flop (2.6 ns at most) and the logic
behind the cleared flops settle long before the release.

The constraints of shift and capture give each reset pin an input delay of
zero from the mean clock arrival of each clock, which places the reset edge
about 1.7 ns (``core_clk``) or 0.7 ns (``ring_clk``) after the clock pin at
the slow corner, earlier than the tester does. Removal is timed for that
edge at every flop against the flop's own clock and must be met, while the
copy launched on the other clock has no hold check, like every crossing. The
9.7 ns bound of the reset pins stays and now counts from the mean clock
arrival. It is shorter than the 10 ns from a release to the next clock edge,
which reaches the flops later still, so the bound covers recovery and must
leave the specification's +4.0 ns.

11.4 Clock gating
-----------------

Every register group of eight bits or more whose load condition is false in
most cycles takes its clock from a gate of its own: the kit's latch-based
gate with a test enable (sg13g2_slgcp_1), instantiated in the RTL through
``psync_clock_gate`` with the group's load condition as its enable. A group
is a register, or several registers with one load condition, and a gate
drives up to eight registers without a buffer, so a smaller group would
leave a leaf of the tree half empty, while a flop that holds its value with
its clock running (3.7 uW) already pays for a shut gate (1.5 uW). Registers
under eight bits join a larger group that shares their condition, or stay
on the free clock. The following table gives the gates by unit.

=============== ======= ============== ==================================================
Unit            Gates   Gated flops    Enables
=============== ======= ============== ==================================================
Derotator       8       268 of 280     the sample handshake and the steps after it
P1 detector     20      830 of 991     the steps of each sample, line clearing, a
                                       detection's report
P1 decoder      17      1,160 of 1,188 the decoder's states and the stages of a read
P2 front end    11      579 of 616     an accepted beat, the framing, pilot and pair
                                       stages of the symbol
Pair store      8       437 of 455     the time in READY, a pair write, a read of each
                                       bank in the cycle before
Interpolator    14      2,368 of 2,401 a request handshake and the valid flags of its
                                       pipeline stages
Result queue    3       120 of 123     a detection or a decode result
=============== ======= ============== ==================================================

The enable is the group's own load condition, taken from registers with a
reset or from inputs, so that it is never unknown after reset. Where a
register loaded in every cycle but was read only after a qualifier, such as
the front end's beat register, which took ``car_tdata`` at every edge, its
load condition is now the qualifier; the readers see the same values. A unit
stops entirely while it is idle, since every group's condition is then
false: the interpolator and front end during P1, the detector and decoder
during P2, the derotator between samples. What stays on the free clock are
the valid flags, states and counters that drive the enables (12 to 37 bits
a unit, 161 in the detector, whose multiplier stage loads in two thirds of
the cycles). A gate per unit above the group gates would stop only these
and the free branches that clock them and the group gates, about 1.5 mW at
the workload, and
would add a second gate to every gated branch, which the insertion delay
cannot afford.

Four detector gates of registers with a non-zero reset value also open
while the core reset is asserted, because a simulation that starts with the
reset already low gives a register behind a shut gate no reset edge. In
silicon the asynchronous reset acts without the clock.

After global placement each gate is moved to the middle of the registers
that it clocks. The tree builder then builds the branch behind each gate
first, and the tree above treats the gates as sinks balanced against the
free registers, so each gate takes the place in the tree of the leaf that it
replaces. The gate's clock pin therefore sees the edge earlier than its
registers by the delay of its own branch (0.2 to 0.5 ns). The enable must
settle before that early edge, by the gate's setup time, and hold while the
clock is high; the timer checks both at the gate's enable pin in every mode
and at both corners, with the same margins as the registers, and
``make check-clock`` reports the worst setup slack at a gate.

In shift, ``scan_en`` opens every gate through its test enable, so every
chain shifts whatever the enables hold. In capture ``scan_en`` is low and
the gates follow their enables, so that the capture cycle tests the enable
logic through the registers behind each gate. The gates' latches are not
scan elements. Spare flops stay on the free clock so that a fix can use
them, which ``make check-spares`` checks.

The SRAM wrappers hold a macro's write enable low while the macro is off,
since a clock edge with the write enable high costs the macro energy even
then. The macros' clocks are not gated, because a macro that is off spends
nothing on a clock edge.

12. Size
========

12.1 Offset lanes
-----------------

The first synthesis of the complete RTL, at the slow corner with 32 offset
lanes, gave 46,733 standard cells, of which 2,702 were buffers, so 44,031 logic
cells. Each lane costs about 167 cells, so no lane count from 16 to 64 reaches
the planned 31,000. ``OFFSET_LANES`` is set to 16, the count nearest to it,
which gives 42,739 standard cells and 40,472 logic cells (2,267 buffers and
ties aside). The design is therefore about 30% above the planned cell count.
No function was added or removed to move the count.

12.2 Cells by unit
------------------

The estimate below comes from synthesizing each unit alone at the slow corner
(16 lanes), buffers included. The sum differs from the flat synthesis by the
buffers that the flat run adds and removes at the unit boundaries.

================ ======== ========== ====================================================
Unit             Cells    Registers  Largest parts
================ ======== ========== ====================================================
Interpolator     19,299   2,359      output buffer of six beats, 16 interpolations, crossbar
P1 decoder       7,543    1,177      16 lanes, DBPSK multiplier, 24 match counters
P1 detector      7,292    975        two multipliers, CORDIC, four exact sums
Derotator        2,727    280        two 12x12 multipliers, sine table
P2 front end     2,606    589        lane rotation, reference sequence, pair sums
Pair store       764      445        read registers at the bank pins
Register ring    590      186        48-bit chain, crossings
================ ======== ========== ====================================================

The table gives the first synthesis of each unit. The RTL of release 2.0
(findings F13 to F16) synthesizes flat to 42,643 standard cells and 40,526
logic cells, as the sign-off command counts them (run R11). The clock gates
of release 3.0 take the hold multiplexers off nearly every register, so its
RTL synthesizes to 37,488 standard cells and 35,964 logic cells (run R12).
The layout adds the spare cells of section 15, which are not logic cells.

13. Floorplan
=============

13.1 Outline
------------

The outline follows from the synthesis at 16 lanes, a starting utilization of
46% and an aspect of 1.25:1. The scan flops that replace the plain ones at the
floorplan are counted in.

========================== ======================== ===========================================
Item                       Value                    Derivation
========================== ======================== ===========================================
Standard cells             641,656 um2              synthesis, 42,739 cells
Scan flops                 +89,933 um2              6,198 flops x (63.50 - 48.99) um2
SRAMs                      1,770,038 um2            3 x 784.48 x 191.34 + 5 x 784.48 x 336.46
Core area                  5,438,320 um2            sum / 0.46
Core                       2,607.36 x 2,086.56 um   5,432 sites and 552 rows
Die                        2,627.52 x 2,109.24 um   core and a margin of about 10 um
========================== ======================== ===========================================

13.2 Regions
------------

The regions are listed from north to south. Every SRAM's pins face the logic
that uses them, and every SRAM has a keep-out of 20 um.

=============== ======================================================================= ===============
Region          Contents                                                                SRAM pins face
=============== ======================================================================= ===============
North row       pair banks 0, 1 and 2, with 80 um between banks 0 and 1 under the       south
                ``car_*`` pins
Channel A       400 um high: read registers along the bank pins, P1 decoder at the west
                end, P2 front end under the carrier gap, interpolator east of centre,
                ``req_*`` and ``est_*`` pins on the east edge
Row 2           P1 spectrum at the west end, a corridor of 135 um, pair banks 3 and 4   north
                at the east end
South band      sample line and product line side by side from x = 110 um to 1,719 um,  north
                derotator and P1 detector above them, ring near the ``ring_*`` pins,
                ``p1_*`` and ``scan_*`` pins east of the lines
Southwest       ``core_clk`` and ``rst_n`` pins
=============== ======================================================================= ===============

The corridor is wider than the plan's 100 um because the core is wider than
planned, and the strip west of the P1 spectrum is left to logic.

13.3 RTL freeze
---------------

The RTL is frozen at commit 8d7da38. After it, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. Two
such changes followed. The first, for review findings R14 and R15 (commit
0219bde: P2 symbol tags and zero beats after a store timeout), added four
``car_tuser`` pins. The second, for finding F5, gives the ring chain's
configuration bits the core's reset values. Neither changed the outline.
Releases 1.1 and 1.2 corrected findings F13 and F14 by layout changes on the
release 1.0 database, and release 2.0 takes both into the RTL: the ring's
half of the status handshake is cleared by a core reset through a
``ring_clk`` synchronizer (F13), and the decoder shows the spectrum buffer
free only from the cycle after ``dec_stb`` (F14). Neither adds a pin. The
outline that 46% starting utilization at 1.25:1 gives for the frozen RTL is
the following.

========= ============================ ===============
Outline   Size                         Area
========= ============================ ===============
Die       2,627.52 x 2,109.24 um       5,542,070 um2
Core      2,607.36 x 2,086.56 um       5,440,413 um2
========= ============================ ===============

14. Power grid
==============

The grid has Metal1 rails under every row and TopMetal1 straps of 5 um every
75.6 um, which are also the block's VDD and VSS pins. TopMetal2 is left to the
chip. Each SRAM has a macro grid of Metal5 straps, 2 um every 20 um, across its
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4, joined to the TopMetal1
straps above.

The plan also had Metal5 straps over the standard cells. They were left out
by choice, and no layout with them was built. The rails are joined to
TopMetal1 directly, which leaves every Metal5 track outside the SRAM grids to
the signals, and the static drop without the straps is 0.071% in run R06,
against the limit of 3%.

The workload run draws 42.7 mW (sign-off power check of run R03), about 36 mA
at 1.2 V. Spread over about 34 TopMetal1 straps and the Metal1 rails between them,
which are at most 38 um from a strap, this gave a static drop of 0.047% per
rail against the limit of 3%, with the block's straps as the supply points.
The vias from the rails to TopMetal1 were later cut to three per crossing to
free the vertical routing tracks under the straps, and the drop rose to
0.093% (run R04).
The strap pitch is therefore set by the SRAM grids and the via rules, not by
the drop. The chip's own grid adds its drop on top.

15. Spare cells
===============

The base layers carry groups of spare gates and flops, so that a later fix
can be made in the metal and via layers alone. Every group is placed among
the logic that it serves, and every placed cell of logic has a group within
200 um. A fix takes the cells that it needs from the groups nearest its
cone, and the spares that stay unused keep their ties.

15.1 Need
---------

The need is taken from the fixes made so far. For the RTL changes after the
freeze, the RTL before and after each change was synthesized with the
project's synthesis script, and the fan-in cones of the registers that the
change adds or alters were cut from the new netlist as the ECO stage of
releases 1.1 and 1.2 cuts them: up to register outputs, ports, constants and
nets that already feed an unchanged register. For F13 and F14 the cells are
those that the two ECOs added. The following table gives the result.

=============== ================================ ====== ===================================
Fix             Change                           Gates  New flops
=============== ================================ ====== ===================================
R14 and R15     P2 symbol tags, zero beats       312    25 on ``core_clk`` (16 with reset),
                after a store timeout                   1 on ``ring_clk`` with reset
F5              ring chain reset values          47     none
F13 (ECO 1)     ring side of the status          5      2 on ``ring_clk`` with reset
                handshake cleared by ``rst_n``
F14 (ECO 2)     spectrum buffer free one cycle   5      none
                after the decode result
=============== ================================ ====== ===================================

The change for R14 and R15 also added four input pins (``car_tuser[7:4]``),
so it could not have been made in metal. Its logic is still counted, because
a change of that size inside the block can come again. The cones of F5 copy
the whole shift and load logic of the 14 ring registers involved. Made by
hand, the same fix needs an inverter at D and one at Q of each of the five
chain bits that now reset to one (10 inverters), because every flop of the
kit resets to zero.

15.2 Kinds and counts
---------------------

Each kind that the fixes needed is mapped onto a spare kind that can take its
place, with an inverter where the polarity differs (nand2b, and2 and a21o,
for example). The plan holds twice the largest need of any one fix, so that
two more fixes of that size can still be made. R14 and R15 set every gate
count and the ``core_clk`` flops, and F13 sets the ``ring_clk`` flops. The
kinds and counts are given in the following table.

=========== ==================== ================================== ======= ========= =========
Spare kind  Cell                 Takes the place of                 Largest Planned   In each
                                                                    need    at least  group
=========== ==================== ================================== ======= ========= =========
inv         sg13g2_inv_2         inverters                          83      166       3
buf         sg13g2_buf_4         buffers, long wires                29      58        1
nand2       sg13g2_nand2_1       nand2, nand2b, and2                38      76        2
nor2        sg13g2_nor2_1        nor2, nor2b, or2                   28      56        1
a21oi       sg13g2_a21oi_1       a21oi, a21o                        23      46        1
o21ai       sg13g2_o21ai_1       o21ai                              19      38        1
a22oi       sg13g2_a22oi_1       a22oi, a221oi                      44      88        2
xor2        sg13g2_xor2_1        xor2, xnor2                        19      38        1
nand3       sg13g2_nand3_1       nand3, nand3b, nand4, and3, and4   14      28        1
nor3        sg13g2_nor3_1        nor3, nor4, or3, or4               16      32        1
mux2        sg13g2_mux2_1        mux2                               1       2         1
and2        sg13g2_and2_1        and2                               1       60        1
nor2b       sg13g2_nor2b_1       nor2b                              1       60        1
nand4       sg13g2_nand4_1       nand4                              1       60        1
nor4        sg13g2_nor4_1        nor4                               1       60        1
core flop   sg13g2_sdfrbpq_1     register on ``core_clk``           25      50        1
ring flop   sg13g2_sdfrbpq_1     register on ``ring_clk``           2       4         4, ring
                                                                                      groups only
=========== ==================== ================================== ======= ========= =========

The last four kinds were added after the metal-only rehearsal of section
15.6, in which the and2 of F13 and the nor4 and nor2b of F14 each took two or
three spares of the kinds above, 15 spares for the 9 cells of the two cones.
One of each in every group lets such a cell take one spare.

Every flop of the kit has a reset pin, so one flop kind serves registers with
and without reset. A spare flop has its reset pin tied high, and a fix that
needs a reset connects it to the nearest net of its domain's reset tree. A
register that resets to one is a spare flop with an inverter at D and one at
Q. Each group also holds tie cells, one tie low for every 8 tied inputs and
one tie high for the flops' resets, so that no tie net exceeds the kit's
fanout limit.

A group holds 19 gates, one flop (four in a ring group) and 7 tie cells,
about 300 um2. The
number of groups follows from the spread below, and the gate counts per
group are set so that the planned totals hold from 60 groups up.

15.3 Spread
-----------

The reach of a group is 200 um (Manhattan). A spare that a fix takes adds at
most a detour of 400 um of wire, about 69 fF at the flow's 0.173 fF/um. A
sg13g2_nand2_1 drives that in about 0.42 ns more at the slow corner (6.1 ps/fF
at an input slew of 0.17 ns), less than half of the functional setup margin
of 1.0 ns, and the group's sg13g2_buf_4 (1.1 ps/fF) takes a longer wire for
76 ps. A single gate of drive 1 reaches the kit's slew limit of 2.5 ns only at
about 0.29 pF, or 1,700 um of wire, so the reach is set by delay and not by
slew.

The groups are placed in two passes after global placement. The core is cut
into tiles of 200 um, and every tile with at least 20 cells of logic gets a
group at the mean place of those cells. A further group then goes to every
stretch of logic still out of reach, at the mean place of its stray cells.
Insertion works to 180 um, which leaves 20 um for legalization. Buffers,
and the inverters that timing repair adds in pairs in place of buffers
(named ``rebuffer``), are not counted as logic, because repair places them on long wires between the
SRAMs, where no fix needs a gate. The register ring on ``ring_clk`` gets
groups of its own in the same way, each with four ``ring_clk`` flops, so that
every ring register has one within reach.

15.4 Insertion, clock and scan
------------------------------

A step of the placement stage inserts the groups after global placement,
ahead of the scan stitching and the reset trees. Spare cells are named
``spare_<group>_<kind>_<index>`` (``core_flop`` and ``ring_flop`` for the
flops, ``tielo`` and ``tiehi`` for the ties). Every gate input is tied low,
and gates and tie cells are marked ``dont_touch``, so that repair, resizing
and buffer removal leave them as they are. Detailed placement and fill move
them like any other cell.

The spare flops are left free, because the tree builder stops on a
``dont_touch`` sink. Each flop's clock pin is on the port net of its domain,
so the tree builder takes it as a sink. D is tied low, the reset pin is tied
high and the scan enable is on ``scan_en``.

The spare flops join the scan chains. The ``core_clk`` flops are stitched
into the seven core chains by place, and the ``ring_clk`` flops into chain 7.
A spare flop that a fix takes is then already on a chain, so the fix rewires
only D, the reset and the loads of Q, and the new register is tested with the
rest. An unused spare shifts like every other flop and captures its tied D.
The chains grow by the number of spare flops.

15.5 Checks and hand-off
------------------------

``make check-spares`` checks the final layout: the count of every kind
against the planned totals, the full kind list in every group, every cell of
logic and every ring register within reach of a group, and every input of an
unused spare on a tie cell, with gates and ties ``dont_touch``. A spare that a
fix has taken is reported as in use. ``make check-spares-selftest`` damages
copies of the layout and must see the check fail on a missing group, on a
spare input off its tie and on a missing database.

The spare list (``psync_spares.tsv``) gives the instance, cell, clock domain
and place of every spare gate and flop. ``make handoff`` writes it from the
final layout with the other hand-off views, and the release keeps a copy.

15.6 Metal-only changes
-----------------------

A fix after the base layers are ordered is made by ``make eco-metal`` on the
final database, in the following steps.

1. The fixed RTL is synthesized with the project's script and constraints.
   The registers whose next state changes are listed, and the fan-in cone of
   each is cut from the new netlist up to register outputs, ports,
   constants and nets that already feed an unchanged register.
2. Every cell of the cones is mapped onto a free spare of the same function
   nearest the cone's loads, or onto a fixed set of spare kinds that give the
   same function (for example nand2 and an inverter for and2). A new
   register takes a spare flop of its clock domain. A kind that no group can
   supply stops the stage.
3. Spare inputs leave their tie nets for the functional nets, outputs go to
   the loads, and the old driver of a changed register input is
   disconnected, with its inputs tied. No cell is added, removed, moved or
   resized, and fill stays in place.
4. The touched nets lose their wires, and incremental global and detailed
   routing reconnect them. The stage fails on a router violation, an
   antenna violation, an unrouted net or a changed cell, and logs the spare
   that took each gate and the wire of each rerouted net by layer.
5. The flow's final report, extraction and GDS steps follow, and the change
   is judged by its own sign-off configuration, whose frozen table holds the
   base layers and the top layers and whose goals allow no cell change.

The rehearsal builds a scratch base with the release flow from the RTL with
the faults of F13 and F14 put back, and fixes both on that layout with this
stage. Its results are given in run record R11.
