.. ===========================================================================
.. r12_release_3_0.rst : release 3.0, clock gating for workload power
.. ===========================================================================

================================================
R12 Release 3.0
================================================

Release 3.0 is the lower-power revision of the block: the function, outline,
pins, margins and testbench of release 2.0, with the clocks of idle
registers gated. This record begins with the analysis that chose the
changes, made on release 2.0 (R11) before any of them.

1. Power analysis of release 2.0
================================

1.1 Power by kind and by unit
-----------------------------

The sign-off power report of R11 (``build/signoff/dev-r11``, typical
corner, functional mode, extracted parasitics, the locked bench's workload
of 59,922 core_clk cycles) gives 44.79 mW, split as follows.

=================== ========= ===========================================
Kind                mW        Cells
=================== ========= ===========================================
Sequential          25.14     6,334 scan flops
Clock               9.72      1,074 tree cells, 7 clock gates
SRAMs               6.47      8 macros
Combinational       3.46      about 40,000 cells
Leakage             0.02
Total               44.79
=================== ========= ===========================================

The flops' share by unit follows. A flop that holds its value while its
clock runs spends 3.681 uW, and 6.532 uW more for each unit of the share of
cycles in which it changes (a line fitted over the 6,242 logic flops of the
report). Holding therefore costs nearly as much as working.

=============== ======= ======== =================== ======================
Unit            Flops   mW       mW while holding    Behind a gate in 2.0
=============== ======= ======== =================== ======================
Interpolator    2,401   10.68    7.88                0
P1 decoder      1,188   3.68     3.05                384
P1 detector     991     3.18     2.01                448
P2 front end    616     3.04     1.71                0
Pair store      450     1.92     1.61                0
Derotator       280     1.34     0.76                0
Result queue    123     0.51     0.45                0
Register ring   191     0.40     (ring_clk)          0
=============== ======= ======== =================== ======================

1.2 Register groups
-------------------

A group is one register of the RTL, all its bits and array words. Its load
share is the share of workload cycles in which at least one of its bits
changes, taken from a run of the RTL on the workload with every register
traced, so it is the least share of cycles in which a gate in front of it
must be open. ``scripts/power_groups.py`` joins that run with the synthesis
register record and the power report and writes every group of 16 bits or
more to ``runs/r12_register_groups.tsv`` (82 groups, 5,150 bits; the 291
smaller groups hold 1,092 bits and 4.66 mW). The largest holders are listed
below.

=========================== ====== ============ ======== =================
Group                       Bits   Load share   mW       mW while holding
=========================== ====== ============ ======== =================
u_interp.buffer_entry       1,350  11.6 %       5.98     4.39
u_interp.scaled             288    11.6 %       1.30     0.94
u_interp.est_tdata          224    11.6 %       1.00     0.73
u_interp.slot_third         180    11.6 %       0.81     0.59
u_p1dec.s2_count            144    0.5 %        0.64     0.53
u_p2fe.previous             112    12.0 %       0.49     0.36
u_pairs.rd_data0 to 4       320    1.6 %        1.37     1.16
u_pairs.write_data          64     7.8 %        0.27     0.22
u_p2fe.wr_data              64     7.8 %        0.27     0.22
u_p1dec.s1_count            56     0.2 %        0.25     0.21
u_p1dec.high_data_q         56     0.4 %        0.23     0.21
u_p1dec.sram_data_q         56     0.9 %        0.23     0.20
u_p1dec.word_q              56     7.0 %        0.23     0.19
u_interp.bank_address       50     7.8 %        0.21     0.17
head_data, tail_data,       120    0.0 %        0.49     0.44
p1_data
u_p1det.det_data            38     0.0 %        0.15     0.14
u_p2fe.beat_data            112    99.6 %       0.88     0.00
=========================== ====== ============ ======== =================

Nearly every group loads in under an eighth of the cycles. The interpolator
works only while estimates leave (6,976 beats of the workload), the P1
decoder only for its two decodes, and the result queue and the detector's
result only at a detection. The one group that loads in nearly every cycle,
``u_p2fe.beat_data``, takes ``car_tdata`` at every edge whether or not a
beat is offered; the workload offers beats in 12% of the cycles.

1.3 Clock tree
--------------

``scripts/clock_cells.tcl`` walks the routed core_clk tree and gives each
cell its level, the gate above it and the unit of most of its registers.
The tree has 1,074 cells and 9.62 mW of the 9.72 mW of clock power. The
leaves, which drive 7.8 registers each on average, carry two thirds of it.

=============================== ====== ======== ============================
Level                           Cells  mW       Drives
=============================== ====== ======== ============================
0 to 6 (trunk, tap, branches)   55     1.15     the levels below
7                               139    1.57     leaves
8 (leaves)                      794    6.65     registers
9 (behind the seven gates)      86     0.25     registers
=============================== ====== ======== ============================

The free branches split by unit as interpolator 430 cells and 4.20 mW, P1
decoder 143 and 1.45, front end 118 and 1.14, detector 104 and 1.08,
derotator 46 and 0.44, pair store 49 and 0.43, result queue and spare flops
21 and 0.22, ring 11 and 0.11, SRAM clock buffers 8 and 0.04. Below the
seven gates of release 2.0 lie 144 cells and 0.47 mW, of which the
decoder's lane gate has 57 cells (0.17 mW). A gate with its branch shut
spends 1.5 uW.

1.4 SRAMs
---------

An SRAM spends its power on accesses. The kit's typical view gives 91.8 pJ
for a read, 110.9 pJ for a write and 118.1 pJ for both, and at most 0.50 pJ
for a clock edge with the macro disabled (2.11 pJ with both write and read
enable high); an address or data pin costs 0.001 to 0.02 pJ a toggle.

============================== ============= ======== ========================
SRAM                           Enabled       mW       Idle cost
============================== ============= ======== ========================
u_p1det.u_product_line         34.6 %        1.30     0
u_p1det.u_sample_line          34.6 %        1.08     0
u_p1dec.u_spectrum             14.5 %        0.16     0
u_pairs.u_bank0 to 4, each     7.0 %         0.79     0.041 (write enable high)
============================== ============= ======== ========================

The store's banks hold their write enable high in 88% of the cycles while
disabled, at 0.50 pJ an edge: 0.21 mW for the five. The other macros are
disabled at rest with both enables low and spend nothing. Gating the SRAM
clocks would therefore save nothing beyond the enable that each macro
already has, and holding the banks' write enable low while they are
disabled saves 0.21 mW.

1.5 Candidates
--------------

The candidates follow, with their expected saving at the workload and their
cost. A gate is the kit's latch-based gate with test enable (30.8 um2). Its
enable must settle before the clock rises at the gate, which sits above its
registers in the tree and sees the edge early by the depth of its own
branch (0.3 to 0.5 ns), so an enable taken from a register costs nothing,
and one from deep logic can bind. In shift the test enable opens every gate,
and in capture the gates follow their enables, so the enable logic is
tested through the registers behind them.

=== =============================================== =========== ==============================
No. Change                                          Saving mW   Cost
=== =============================================== =========== ==============================
1   Group gates in the interpolator                 9 to 10     about 20 gates; enables are
                                                                the pipeline's valid flags
2   Group gates in the P1 decoder (beyond the lane  2.5 to 3.5  about 15 gates; state flags
    gate) and detector                                          of the decoder
3   Group gates in the front end, pair store,       3.5 to 4.5  about 25 gates; the input
    derotator and result queue                                  register gets a new enable
4   Whole-unit gates above the group gates          under 0.5   an enable that covers every
                                                                load of the unit; only the
                                                                branch above the group gates
                                                                is saved
5   Bank write enables held low while disabled      0.21        five AND gates
6   Power recovery of repair on paths with slack    0.1 to 0.3  none; repair downsizes
    beyond the margin
7   SRAM clock gates                                0           the macros' own enables
                                                                already stop their clocks
=== =============================================== =========== ==============================

The savings of rows 1 to 3 count the holding power of the gated flops (15.6
mW for all idle groups together) and the leaves behind the gates (about 80%
of 6.65 mW), at the measured load shares, less the gates' own 1.5 uW each.
The smallest group worth a gate is eight bits: a gate drives eight
registers without a buffer, so a smaller group leaves a leaf half empty,
while the power of even one idle flop (3.7 uW) pays for the gate's own
(1.5 uW).

1.6 Expected total
------------------

Rows 1 to 3, 5 and 6 together are expected to save 13 to 18 mW and bring
the workload to 27 to 32 mW against the target of 31.3 mW; the upper end
assumes enables wider than the load shares. No function needs to go. Row 4
is judged on the first gated layout, by what stays on the free tree, and
row 7 is dropped.

2. Changes
==========

2.1 Clock gates
---------------

Every register group of eight bits or more that loads in a minority of the
cycles now takes its clock from a gate on its own load condition,
instantiated in the RTL (specification, section 11.4). Synthesis was tried
first with its own gate inference on the whole design: it gated 79 bits, all
in the register ring, because registers that are kept by name keep their
enable multiplexers. The gates are therefore written into the RTL, 74 new
ones beside the seven of release 2.0.

=============== ========= ============== =====================================
Unit            Gates     Gated flops    Left on the free clock
=============== ========= ============== =====================================
Derotator       8 new     268 of 280     flow control, step counter
P1 detector     14 new    830 of 991     step decoding, multiplier stage
                (20)                     (loads in two thirds of the cycles),
                                         sine and cosine tables, flags
P1 decoder      16 new    1,160 of 1,188 state and one-bit stage flags
                (17)
P2 front end    11 new    579 of 616     handshake, claims, stage flags
Pair store      8 new     437 of 455     state, flags, the read flags
Interpolator    14 new    2,368 of 2,401 valid flags, pointers, credits
Result queue    3 new     120 of 123     valid flags, p1_stb
=============== ========= ============== =====================================

Where a register loaded at every edge but was read only after a qualifier,
it now loads with the qualifier: the front end's beat register (it took
``car_tdata`` at every edge, 112 bits), the derotator's operands and
products, the detector's tap sample and delta, the decoder's carrier and
read stages, the interpolator's pipeline stages and output buffer, and the
store's write copy and timer. Each case was checked by reading every reader
of the register, and the locked testbench passes bit-exact with the same
cycle figures. The interpolator's output buffer is now six registers with a
gate each in place of one array, since the mutant prover could not map an
array written from six clocks. Four detector gates with non-zero reset
values open while the core reset is asserted.

A gate per unit above the group gates was assessed for each unit and not
built. Every group gate of a unit is shut while the unit is idle, so such a
gate would stop only the free registers that drive the enables (12 to 161
per unit) and the clock pins of the group gates: about 0.1 to 0.2 mW per
unit by the fitted flop power, 0.6 mW in all, against a second gate in
series on every gated branch, at a time when the insertion delay has 0.6 ns
left to its limit.

2.2 SRAM write enables
----------------------

The SRAM wrappers hold the write enable low while the macro is off. The
store's banks had held it high in 88% of the cycles, at 0.50 pJ an edge by
the kit's view (section 1.4).

2.3 Flow
--------

After global placement each gate moves to the middle of the registers that
it clocks (``flow/gate_place.tcl``). The flow's tree stage already built
the branches behind gates first and balanced the tree above against them,
and did so for the 81 gates without a change. Power recovery by timing
repair after the tree was tried at setup margins of 1.5 ns and 1.0 ns on the
gated layout's tree database and resized, removed or inserted no cell at
either, so the step was taken out again:

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS
        final |       0 |       0 |        0 |      0 |     0 |    +0.0% |    1.064

The clock check reports the worst enable slack at a gate, the spare check
fails a spare flop behind a gate, and ``make power-analysis`` lists every
gate with its enable, registers and measured enable duty.
