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
gate would stop only what stays on the free clock: the registers that drive
the enables (12 to 161 per unit, 0.3 mW at the fitted flop power) and the
free branches of the unit's tree, which clock them and the group gates. On
the gated layout those branches spend 2.2 mW (detector 0.72, interpolator
0.42, front end 0.35, decoder 0.26, derotator 0.12, store 0.06, result
queue and spare flops 0.50). At the idle shares that the assessment
measured (interpolator 88%, front end 88%, decoder 84%, store 77%,
derotator 40%, detector 32%) a unit gate would save about 1.5 mW in all.
Its cost is an enable that covers every load of the unit, 10 to 18 terms
with inputs such as ``car_tvalid`` and ``store_ready``, and a second gate
in series on every gated branch, which adds about 0.3 ns of insertion
delay where 0.6 ns is left to the limit, and skew where 0.12 ns is left.
With the workload at 16.5 mW against the target of 31.3 mW, the unit gates
are left as a candidate for the low-power derivative (section 11).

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

3. Power per step
=================

Each change was measured on a layout of its own, built with the final flow
at 4 threads and judged by sign-off's power check alone (typical corner,
func mode, the locked workload). The steps add up: each layout holds the
changes of the rows above it.

==== ================================================ ======== ========= ======= ======= ======== ===========
Step Change                                           Total mW Sequential Clock  SRAMs   Combi-   Build
                                                                                         national
==== ================================================ ======== ========= ======= ======= ======== ===========
0    Release 2.0                                      44.79    25.14     9.72    6.47    3.46     R11
1    SRAM write enables, result queue gates (3)       40.57    24.65     9.55    2.93    3.43     step 1
2    Derotator, front end and store gates (27)        not measured                                step 2
3    Detector and decoder gates (30)                  29.31    15.38     7.71    2.93    3.30     step 3
4    Interpolator gates (14): release 3.0             16.55    5.86      4.64    2.93    3.12     R12
==== ================================================ ======== ========= ======= ======= ======== ===========

The layout of step 2 stopped in global routing with one congested gcell
edge, at 4 and again at 6 threads, so its figure is missing; steps 2 and 3
together saved 11.26 mW, and step 4 12.76 mW. Step 1's drop in the SRAMs is an artefact of how
sign-off counts an SRAM's accesses (section 9): by access count the banks'
write enables saved 0.22 mW, and the result queue's gates 0.50 mW of flops.
By unit the flops moved as follows between releases 2.0 and 3.0.

=============== =========== =========== =============
Unit            2.0 mW      3.0 mW      Gates, mW
=============== =========== =========== =============
Interpolator    10.68       1.13        0.025
P1 decoder      3.68        0.65        0.030
P1 detector     3.18        1.93        0.064
P2 front end    3.04        0.77        0.022
Pair store      1.92        0.23        0.015
Derotator       1.34        0.35        0.021
Result queue,   0.89        0.39        0.006
spare flops
Register ring   0.40        0.40        0
=============== =========== =========== =============

The clock tree fell from 9.62 to 4.54 mW with its 81 gates (0.17 mW): the
1,047 cells behind the gates spend 1.76 mW, and the free tree above them
2.61 mW. The detector keeps the largest free share, since its multiplier
stage and tables load in most cycles, and its gates are open longest (mean
enable duty of its new gates 12.5%, against 4.6% in the interpolator).

4. Before and after
===================

The following table compares release 2.0 (run R11) with release 3.0 (this
run, sign-off in ``build/signoff/full`` of the development tree, the same
final DEF as the release run of section 10). Sign-off figures come from the
sign-off command, the trees, gates and clock from the project's checks and
``make power-analysis``.

=================================== ========================== ==========================
Figure                              R11 (release 2.0)          R12 (release 3.0)
=================================== ========================== ==========================
Power, workload (sign-off)          44.79 mW                   16.55 mW
  sequential                        25.14 mW                   5.86 mW
  clock tree and gates              9.72 mW                    4.64 mW
  SRAMs (sign-off; by access)       6.47 mW; 9.93 mW           2.93 mW; 9.70 mW
  combinational                     3.46 mW                    3.12 mW
  leakage                           0.016 mW                   0.017 mW
Power by unit, flops                interpolator 10.68, P1     interpolator 1.13, P1
                                    decoder 3.68, P1 detector  decoder 0.65, P1 detector
                                    3.18, front end 3.04,      1.93, front end 0.77,
                                    store 1.92, derotator      store 0.23, derotator
                                    1.34, ring 0.40 mW         0.35, ring 0.40 mW
Gated flops                         832 of 6,242 (13%)         5,762 of 6,247 (92%)
Mean enable duty, by flops          17.0%                      7.6%
Clock gates                         7                          81
Clock tree cells, gates included    1,074                      1,315
Insertion and skew (own check)      1.684 ns, 0.296 ns         2.103 ns, 0.492 ns
Insertion and skew (sign-off)       1.649 ns, 0.200 ns         1.984 ns, 0.271 ns
Worst gate enable slack, slow       7.181 ns                   1.576 ns
Logic cells (sign-off count)        40,526                     35,964
Placed cells                        54,179                     50,418
Spare cells                         2,330 (1,634 gates, 92     2,249 (1,577 gates, 89
                                    flops, 604 ties), 86       flops, 583 ties), 83
                                    groups                     groups
Cell area                           850,313 um2                846,813 um2
Setup, func, slow                   +1.116 ns                  +1.049 ns
Setup, shift and capture, slow      +6.909 ns                  +4.742 ns
Hold, every mode, fast              +0.129 ns                  +0.123 ns
Hold, SRAM inputs, fast             +0.129 ns at least         +0.123 ns at least
Recovery, func, slow                +7.233 ns                  +7.246 ns
Recovery, shift and capture, slow   +6.910 ns (ideal launch)   +4.773 ns (launch at the
                                                               mean clock arrival)
Removal, func, fast                 +0.296 ns                  +0.292 ns
Removal, shift and capture, fast    not constrained            +0.281 ns
Core and ring reset trees           7 levels 1.301 ns, 3       7 levels 1.258 ns, 3
                                    levels 0.632 ns            levels 0.648 ns
Static IR drop                      0.184%                     0.183%
Coverage, lines and branches        99.74%, 98.79%             99.75%, 98.77%
Mutants, all and control            96.7%, 95%                 96.7%, 75%
Bench, twelve runs                  27.1 s (one DRC job        33.3 s (one sign-off run
                                    beside it)                 beside it)
=================================== ========================== ==========================

The shift and capture figures of R12 use the constraints of section 8,
which launch the reset pins at the mean clock arrival. Coverage counts 8
fewer branches, the ``if`` statements that the gates replaced, and the same
8 uncovered ones. The bench's twelve runs took 33.3 s by the simulator's
own clocks (``signoff run --only bench``, with the metal rehearsal's record
run beside it); the gated clocks cost it about a fifth, and the 30 s of
release 2.0 is missed. The gate list with enables, registers and measured
duty is ``runs/r12_clock_gates.tsv``: the interpolator's gates are open
4.6% of the cycles on average, the decoder's 7.0%, the front end's 8.6%,
the store's 5.9%, the derotator's 12.4% and the detector's 16.7%.

5. Worst paths
==============

``make record-paths RECORD_RUN=build/signoff/full`` gave the following,
timed by the layout tool on sign-off's extraction.

.. code-block:: text

    Setup, func mode, slow corner
    func      1.049     1   7.975   0.032   0.037   0.300   0.389   0.000  u_pairs.u_bank4.u_macro/A_DOUT[4]  u_pairs.rd_data4[4]$_DFF_P_/D
    Hold, every mode, fast corner
    func,capture,shift   0.123   3   0.498   0.024   0.026   0.050   0.323   0.000  u_p1dec.sram_address_q[0]$_DFF_PP0_/Q  u_p1dec.u_spectrum.u_macro/A_ADDR[0]
    Recovery, slow corner
    func      7.246     8   1.661   0.153  -0.107   0.300   0.241   0.000  u_core_reset_sync.stage2_q$_DFF_PN0_/Q  u_interp.est_tdata[12]$_DFF_PP0_/RESET_B
    shift     4.773    15   2.401   0.194  -2.090   0.000   0.241   0.000  rst_n  u_interp.est_tdata[31]$_DFF_PP0_/RESET_B
    capture   4.773    15   2.401   0.194  -2.090   0.000   0.241   0.000  rst_n  u_interp.est_tdata[31]$_DFF_PP0_/RESET_B
    Removal, fast corner
    func      0.292     2   0.273   0.001   0.006   0.050  -0.074   0.000  u_ring.u_status_reset_sync.stage2_q$_DFF_PN0_/Q  u_ring.u_status_req_sync.stage2_q$_DFF_PN0_/RESET_B
    shift     0.281     5   0.275   0.019   0.029   0.050  -0.066   0.000  ring_rst_n  u_ring.u_ring_reset_sync.stage1_q$_DFF_PN0_/RESET_B
    capture   0.281     5   0.275   0.019   0.029   0.050  -0.066   0.000  ring_rst_n  u_ring.u_ring_reset_sync.stage1_q$_DFF_PN0_/RESET_B

The worst setup path is still an SRAM read into its read register, now
behind the register's gate, whose branch the tree gives the same arrival
as the free registers. The clock check's worst enable is the
interpolator's output buffer gate, whose enable comes from ``est_tready``
through the buffer's write pointer, against the gate's early clock.

6. Clock tree and gates
=======================

``runs/r12_gates.png`` shows the trunk, root and tap in red, the 81 gates in
yellow and the branches behind them in cyan. Each gate sits in the middle
of its registers. The tree has 1,315 cells with the gates, against 1,074 in
release 2.0, because each gated branch takes leaves of its own. Its deepest
cells stand at level 12 below the pin, against 9, and the free registers
are padded to the gated branches' arrival, which is where the 0.42 ns of
extra insertion delay comes from (1.684 to 2.103 ns by the clock check).

.. image:: r12_gates.png

The routed layout, the clock tree and the spare cells of the same layout
are ``r12_routed.png``, ``r12_clock.png`` and ``r12_spares.png`` beside
this record.

7. Metal-only rehearsal
=======================

``make eco-metal`` rebuilt the rehearsal on 3.0: a scratch base from the
gated RTL with both faults of release 2.0's rehearsal (findings F13 and F14
put back), fixed on spare cells in metal alone. Two faults of the stage
itself showed on the new netlist and were mended in the stage's scripts: a
cone that ends on a clock gate's enable pin was not resolved (the gate was
looked up among the registers only), and a split net with more than one
new load failed on an expression that took the joined sum as one operand.
A gate kind that no spare serves, an or4, is now built from a spare nor4
and an inverter.

.. code-block:: text

    eco_spares: _32231_ (sg13g2_nand2b_1) built as inv + nand2
    eco_spares: _32259_ (sg13g2_or3_1) built as nor3 + inv
    eco_spares: _32261_ (sg13g2_or4_1) built as nor4 + inv
    eco: 77 spares used, 4 inverters reused, 173 nets with changed pins rerouted, 2 other nets moved by the router

The decoder's ``buffer_free`` flag has a cone of 69 cells in the gated
netlist, against 9 in release 2.0's, because synthesis now builds the
flag's ``state_next == IDLE`` from the state and counters directly instead
of sharing the state register's next value. The fix therefore takes 77
spares, and the groups beside the decoder ran out of nand2 and inverters:
the farthest spare taken lies 500 um from its cone's place, beyond the
plan's reach of 200 um, which assumes a need of half a group. Sign-off of
``signoff/psync_metal.toml`` passed with the goal of 175 rerouted nets
(173 and two neighbours that the router moved), no cell added, removed,
moved or resized, every frozen item held and func setup +1.141 ns, hold
+0.119 ns. The base is the one of section 10: the first release build
found its clock tree 0.706 ns wide by the clock check, which the SRAM clock
step of the tree stage now prevents. On the earlier base the same change
took the same 77 spares and 173 nets, with one neighbour moved, and
sign-off gave func setup +1.226 ns and hold +0.135 ns.
``r12_metal.png`` and ``r12_metal_zoom.png`` mark the spares and rerouted
nets of the change.

.. image:: r12_metal.png

8. Reset pins in shift and capture
==================================

The tester's protocol for the reset pins is now stated (specification,
section 11.3): both pins high through shift and capture, a reset asserted
and released only while both clocks stand still, at least 10 ns from the
last and to the next rising clock edge, and low for at least 40 ns. The
constraints of shift and capture launch each reset pin at the mean clock
arrival of each clock, which is earlier than the tester's edge, so removal
is timed there against every flop's own clock, and the 9.7 ns bound of the
pins covers recovery. On the R11 layout this gave removal +0.285 ns and
recovery +5.179 ns in shift and capture, and a first version that timed
the window on both clocks was refused by sign-off's exceptions check. On
the gated layout the tree stage reads +3.70 ns of shift and capture
recovery, against +4.08 ns on R11's layout, and the routed layout +4.77
ns; the stage margin after the tree was lowered to +3.0 ns by the measured
gain of 1.10 ns from the tree's estimated reset wires to the extracted
ones, and the routed layout keeps +4.0 ns (flow/mode_margins.tcl).

9. SRAM power as sign-off counts it
===================================

Sign-off computes each SRAM's internal power from the probabilities of its
enable pins, taken as independent, so a read (enable and read enable high
together) is counted at the product of the two shares. ``make
power-analysis`` counts the accesses instead (``scripts/sram_access_power.py``,
the share of cycles with each enable high and the kit's energies).

================================ ============ ============ ============ ============
SRAM                             2.0 report   2.0 access   3.0 report   3.0 access
================================ ============ ============ ============ ============
u_p1dec.u_spectrum               0.162        1.041        0.162        1.041
u_p1det.u_product_line           1.297        2.655        1.297        2.655
u_p1det.u_sample_line            1.078        2.558        1.078        2.558
u_pairs.u_bank0 to 4, each       0.787        0.734        0.078        0.690
Total, mW                        6.473        9.925        2.926        9.703
================================ ============ ============ ============ ============

The banks held their write enable high while off in release 2.0, which the
report took as writes; holding it low saves 0.044 mW a bank by access
count, and moves the report by 0.709 mW a bank. The workload power with the
SRAMs counted by access is 48.25 mW for release 2.0 and 23.32 mW for
release 3.0, 52% lower, against 63% by the report; the target of 31.3 mW is
met either way.

10. Release run
===============

Three release builds were started from clean clones, each with ``build/``
linked to an empty folder, ``make -j2 signoff`` (8 threads) and ``make
rebuild-v2.0`` beside it. The first two stopped on faults of the targets,
which are fixed in the release commit.

- Commit 4d2bbac. ``make rebuild-v2.0`` stopped in release 2.0's own
  ``eco-metal`` target, which, run after ``final`` alone, writes the cones
  of the changed registers into ``build/metal`` before its scratch base
  has made that folder. The rebuild now makes that folder in the release
  tree with ``build/signoff`` (commit 262501b). The build was stopped.
- Commit 262501b. ``make -j2 signoff`` took 41 minutes. The DEFs were
  byte-equal to those of the development tree (sha256 719ccbf4 for the
  block's final DEF, e600cbea for its 5_2_eco, 1ce23e36 for the rehearsal
  base's 5_2_eco), and the run gave
  ``SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels`` and
  ``SIGNOFF PASS psync-metal: 31 passed; not applicable: rebuilt, levels,
  faults``, with every check of the block's layout passing but one, yet
  the target failed twice. The request rate bench took no request, because
  it left the new ``scan_en`` ports open and did not compile the gate
  module ("RATE FAIL beats 1: only 0 of 6 requests taken after 103
  cycles"), and the rehearsal's clock check failed on its scratch base:

  .. code-block:: text

      FAIL  skew             0.706 ns over 6195 sinks, 1.538 ns at u_p1det.u_product_line.u_macro/A_CLK to 2.244 ns at u_interp.buffer_count[1]$_DFF_PP0_/CLK, limit 0.600 ns

  On that base the tree stage's SRAM step had hung bank 2's clock buffer on
  a net driven by a sg13g2_buf_1 of the free branch's padding, which put
  the 56 registers below it 0.27 ns late, from a register spread of 0.270
  ns to 0.537 ns at the tree stage. The SRAM step now passes over a net
  whose new load would spread the registers beyond the tree builder's bound
  of 0.30 ns (commit fbf5646, specification, section 11). The block's tree
  stays within the bound at every step, so its layout is unchanged (its
  tree stage DEF byte-equal); the rehearsal's base gives 0.290 ns at the
  tree stage and 0.452 ns by the routed clock check. The bench now ties
  ``scan_en`` low (commit 09c68d2). In this tree ``make rebuild-v2.0``
  gave both of release 2.0's DEFs equal to R11's, ``SIGNOFF PASS psync:
  31 passed; not applicable: lock, frozen, levels`` and ``SIGNOFF PASS
  psync-metal: 30 passed; not applicable: lock, rebuilt, levels, faults``,
  with 2.0's own checks passing (81 minutes beside the other runs). The
  kit's extra DRC rules ran clean on this build's GDS (57 minutes), whose
  final DEF is the release's.
- Commit 09c68d2, the release. ``make -j2 signoff`` took 39 minutes.
  Every DEF was byte-equal to the development tree's: the block's (719ccbf4, the
  layout of sections 3 to 6) and the rehearsal's base (5_2_eco bad5312a)
  and change (6ae12966), both rebuilt with the new SRAM clock step. The run
  gave the following, and the clock check of the rehearsal's layout passed
  with 0.452 ns of skew.

  .. code-block:: text

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels
      SIGNOFF PASS psync-metal: 31 passed; not applicable: rebuilt, levels, faults
      SCAN FLUSH PASS
      XPROP PASS: 16 control outputs known
      RATE PASS
      PASS  insertion delay  2.103 ns at spare_43_core_flop_0/CLK, limit 2.700 ns
      PASS  skew             0.492 ns over 6204 sinks, 1.611 ns at u_pairs.u_bank0.u_macro/A_CLK to 2.103 ns at spare_43_core_flop_0/CLK, limit 0.600 ns
      PASS  gate enable      worst setup slack 1.576 ns at u_interp.g_buffer_entry[1].u_buffer_entry_gate.u_cell/GATE over 81 clock gates, limit 0.000 ns
      clock_check: all 11 checks passed
      PATTERNS PASS: 33 part A spectra, every result equal to the model
      RESET TREE PASS
      SPARES PASS
      check_floorplan: all PASS
      ABSTRACT PASS
      VIEWS PASS  models within 3.0 % or 0.025 ns of the block at every port

  Then ``signoff run signoff/psync.toml --release`` on the same checkout (21
  minutes) gave ``SIGNOFF PASS psync: 32 passed; not applicable: frozen,
  levels``, with the record at 18 of 18, all 17 planted faults caught and
  nothing open. In the same checkout, beside it, ``make rebuild-v2.0``
  rebuilt release 2.0 from its own commit (79 minutes on the shared
  machine):

  .. code-block:: text

      EQUAL  build/releases/v2.0/build/flow/def/6_final.def  5058e064e507884edac118a77b202eab6b89b1ea7fb70928af1e60a97e678334
      EQUAL  build/releases/v2.0/build/metal/base/results/ihp-sg13g2/psync/metal/6_final.def  d1222cca9e2f86ca97bf8ed8f3e36888c9b305a2c19cb74aa106125463117215
      SIGNOFF PASS psync: 31 passed; not applicable: lock, frozen, levels
      SIGNOFF PASS psync-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

  and release 2.0's own checks passed. The lock check is not applicable in
  a folder under ``build/``, where the locked limits are not found; the
  limits file of release 2.0 equals the locked one.

  The kit's extra DRC rules were run apart on the release
  GDS (a copy of the configuration with ``extra_rules = true``, not
  committed, ``--only drc -j 4``), beside the release run, and passed in 60
  minutes:

  .. code-block:: text

      PASS  drc          3 of 3 items passed, 3604 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
              note: density was not checked

The release build's record check passed against the rehearsal's rows of
``runs/signoff.csv`` from the earlier base, which lie within its bounds.
Those rows were then renewed by ``signoff run signoff/psync_metal.toml
--record`` in the development tree, on the same layout (final DEF
6ae12966), which gave ``SIGNOFF PASS psync-metal: 30 passed; not
applicable: rebuilt, levels, faults, record`` and wrote 16 figures.

The continuous integration (``.ci/run`` with an empty HOME) passed on a
clean clone of commit 2b39b37, which changes only a check's self-test
against the release commit, in 7 minutes 43 seconds on the shared machine,
and again on commit f3f7edc, with this record's documents and the renewed
rows, in 7 minutes 39 seconds.

11. Open and not checked
========================

No sign-off item is open. The following stay open or were not checked.

- Bench time. The twelve runs take 34.5 s in the release build's sign-off, against
  the 30 s that release 2.0 reached on a quieter machine. The gated clocks
  cost the simulator about a fifth, and the locked testbench cannot change.
  An idle machine was not measured.
- Mutants. Five of the twenty control mutants survive in sign-off's own
  draw (75%, target 70%). Two of the three new ones (92 and 107) cannot
  change an output, as argued in the verification notes, section 3; the
  third (93) is caught by the P1 decoder's pattern bench in CI, which
  sign-off's check does not run. The arguments were made by reading, not
  by a formal proof.
- SRAM power. Sign-off counts an SRAM's internal power from its pins taken
  as independent, which gives 2.93 mW where the access count gives 9.70
  mW (section 9). Both workload figures meet the target.
- Unit gates. The gate per unit above the group gates (section 2.1, about
  1.5 mW at the workload) was assessed and not built, as a candidate for the
  low-power derivative, together with the 161 free flops of the detector's
  multiplier stage.
- Step 2 of section 3 has no power figure, since its layout stopped in
  global routing; steps 1 and 3 bracket it.
- Spares. The rehearsal's fix takes spares up to 500 um from their cones,
  beyond the plan's reach of 200 um, because the decoder's flag has a cone
  of 69 cells in the gated netlist (section 7). Its timing passed.
- Four detector gates open during the core reset for the simulator's sake
  (specification, section 11.4). Two more gated registers have non-zero
  reset values, the interpolator's ``active_bank`` and the front end's
  ``reference``. By reading, each is loaded at the start of its request or
  symbol before it is read, so a simulation that gives them no reset edge
  still passes; no check looks for such registers.
- The stage margins of ``flow/mode_margins.tcl`` rest on the routed
  builds of R11 and this run; the tree stage's shift and capture recovery
  margin was set from one measured gain (section 8).
- The items of integration notes section 8 stay unchecked by sign-off
  (crosstalk, electromigration, dynamic IR drop, metal density, the inside
  of the SRAMs, antennas across the block's edge, the trunk's double
  spacing).
