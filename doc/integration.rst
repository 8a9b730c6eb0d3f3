.. ===========================================================================
.. integration.rst : integration notes for the psync hard macro
.. ===========================================================================

======================================
Puckerbrush-PSYNC integration notes
======================================

1. Block
========

``psync`` is the DVB-T2 P1/P2 preamble synchronizer and MISO channel
estimator of the Puckerbrush-PSYNC specification, built as one flat hard
macro in IHP SG13G2. It runs on ``core_clk`` at 103 MHz and contains standard
cells and eight single-port SRAMs. Signals are routed on Metal1 to Metal5,
the block's supply is on Metal1 rails and TopMetal1 straps, and TopMetal2 is
left to the chip. Sizes and positions follow from the flow's scripts, and
every measured figure names the run that made it.

1.1 Outline
-----------

The outline and the core are given in the following table. Coordinates in
this document are in um from the lower left corner of the outline.

================== ============================ ======================================
Item               Size                         Note
================== ============================ ======================================
Outline            2,627.52 x 2,109.24 um       5,542,070 um2
Core               2,607.36 x 2,086.56 um       lower left corner at (10.08, 11.34)
Rows               552 rows of 3.78 um          5,432 sites of 0.48 um
SRAMs              eight                        three 512x64 and five 1024x64
Logic cells        36,270                       run R13, synthesis netlist
Placed cells       51,428                       run R13
Spare cells        1,586 and 555 ties           run R13, placed as section 10 gives
Cell area          858,574 um2                  run R13, SRAMs excluded
================== ============================ ======================================

The logic cells are counted in the synthesis netlist without buffers and tie
cells, as the sign-off command counts them. The spare cells are 1,501 gates
and 85 flops.

The strip of about 10 um between the core and the outline holds no cells.
The pins lie on the outline itself.

1.2 Pins
--------

Each interface has its own range on one edge. The pins of the west and east
edges are on Metal3 and those of the north and south edges on Metal2. The
ranges are the regions given to the pin placement of release 1.0, and the
exact positions are in the hand-off abstract. They are listed in the
following table.

=============== ================================== ====== ======= ======== ====================
Interface       Ports                              Pins   Edge    Layer    Range (um)
=============== ================================== ====== ======= ======== ====================
Clock           ``core_clk``                       1      west    Metal3   y 15.34 to 23.34
Core reset      ``rst_n``                          1      west    Metal3   y 25.34 to 35.34
Samples         ``smp_*``                          52     west    Metal3   y 261.34 to 611.34
Register ring   ``ring_*``                         6      west    Metal3   y 631.34 to 711.34
FFT carriers    ``car_*``                          123    north   Metal2   x 888.48 to 1,048.48
Requests        ``req_*``                          34     east    Metal3   y 1,341.94 to 1,742.58
Estimates       ``est_*``                          227    east    Metal3   y 1,341.94 to 1,742.58
P1 results      ``p1_*``                           41     south   Metal2   x 1,759.04 to 2,009.04
Scan            ``scan_*``                         18     south   Metal2   x 2,029.04 to 2,179.04
=============== ================================== ====== ======= ======== ====================

The carrier range lies over the 80 um gap between pair banks 0 and 1, and the
request and estimate range spans the height of channel A between the two
north rows of SRAMs. The ring range includes ``ring_clk`` and ``ring_rst_n``.
The function of each port is given in the Puckerbrush-PSYNC interface,
section 1.

Release 3.1 keeps every pin of release 3.0, which kept those of releases
2.0 and 1.0, with the same name, layer and shape, and the same outline, so
a top built against the release 3.0 abstract needs no change of place or
route. The abstracts differ only in the antenna areas of 216 pins, which
depend on the cells behind the pins. The changes against release 3.0 are
summarized in the following table.

================== ========================= ===== =================================================
Field              Pins                      Count Interfaces
================== ========================= ===== =================================================
ANTENNAGATEAREA    inputs                    100   ``car_tdata``, ``car_tlast``, ``car_tuser``,
                                                   ``est_tready``, ``req_data``, ``smp_in_data``,
                                                   ``smp_in_valid``, ``smp_out_ready``
ANTENNADIFFAREA    outputs                   116   ``est_tdata``, ``est_tlast``, ``p1_data``,
                                                   ``ring_sdo``, ``smp_out_data``
================== ========================= ===== =================================================

The hand-off file ``psync_lef_differences.tsv`` gives each changed pin with
its release 3.0 and release 3.1 value. The chip's antenna check of the wires
to these pins must use the release 3.1 values.

1.3 Keep-out
------------

The hand-off abstract obstructs Metal1 to TopMetal1 over the whole outline,
so the chip can cross the block only on TopMetal2. The chip must keep its
cells and macros out of the outline.

Outside the outline, the chip must leave the edge in front of every pin range
open on the pin's layer, so that its router can reach the pins. The east
range is the densest, with 261 pins in about 400 um. The chip's clock
generator should stand next to the southwest corner, because ``core_clk``
enters there and the block's clock trunk starts at that pin. No further
halo is derived here, and its width is the chip's choice.

2. Supply
=========

2.1 Straps
----------

The block's supply pins are its TopMetal1 straps, which run north to south
over the full height of the core. Under them, Metal1 rails of 0.44 um follow
every row and are joined to each strap of their net by stacked vias of three
cuts. Over each SRAM, Metal5 straps of 2 um every 20 um cross the SRAM's
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and are joined to the TopMetal1
straps above. ``VDDARRAY!`` is tied to ``VDD``. The straps are listed in the
following table.

====== ========== ======= ================ ===========================================
Net    Layer      Width   Pitch            Centres
====== ========== ======= ================ ===========================================
VSS    TopMetal1  5.0 um  75.6 um          35 straps, x = 23.68 to 2,594.08 um
VDD    TopMetal1  5.0 um  75.6 um          34 straps, x = 61.48 to 2,556.28 um
====== ========== ======= ================ ===========================================

VSS and VDD straps alternate 37.8 um apart, and each runs from about
y = 11 um to 2,098 um. One further VSS strap of about 380 um stands over the
carrier gap, at x = 959.06 um from y = 1,719.27 um to 2,098.53 um.

2.2 Chip grid
-------------

The chip must add TopMetal2 stripes that run east to west across the block
and join every strap of their net by TopVia2 at each crossing. The supply
reaches the block only there, because the block has no TopMetal2 of its own.
Every strap must be joined, since the block's drop was computed with every
strap as a supply point. The stripe pitch and width are the chip's, and the
drop along each strap between two stripes adds to the figures below.

2.3 Static IR drop
------------------

The sign-off command took the power of the testbench's workload at 103 MHz
and fed each net over its TopMetal1 pins. The static drop is given in the
following table.

============================ ============ ============================
Figure                       Value        Source
============================ ============ ============================
Workload power               16.53 mW     run R13, typical corner
Supply current               about 14 mA  run R13, at 1.2 V
Static drop on VDD           0.166 %      run R13, 1.99 mV
Static drop on VSS           0.171 %      run R13, 2.05 mV
Limit of the specification   3 %          per rail
============================ ============ ============================

The largest drop of each rail lies near the carrier pins on the north edge,
at (949, 2,072) um on VDD and (985, 2,075) um on VSS.

The specification's limit of 3% holds for the block alone. The chip's drop
from its supply to the straps adds to the block's, so the chip must share
the limit out between its own grid and the block.

3. Clocks
=========

3.1 core_clk
------------

``core_clk`` enters on Metal3 on the west edge, 4 to 12 um above the lower
edge of the core. From the pin a trunk of four sg13g2_buf_16 runs north past
the south SRAMs' keep-out, east along the south band and north through the
corridor of row 2 to the root in channel A. A tap on the corridor run drives
the registers below row 2. The trunk is routed on Metal4 and Metal5 at
double width and spacing. The SRAM clock pins hang on the register tree at
most 0.4 ns ahead of the registers that take their read data.

The delays from the pin at the slow corner are given in the following table.

=============================================== ================== ======= ==================================
Figure                                          Value              Limit   Source
=============================================== ================== ======= ==================================
Mean clock arrival at the registers             1.989 ns                   run R13, sign-off
Skew at the registers                           0.320 ns           0.6 ns  run R13, sign-off
Registers on port paths, spread about the mean  0.198 ns                   run R13, sign-off port skew
Largest insertion delay                         2.152 ns           2.7 ns  run R13, clock check
Skew with the SRAM clock pins                   0.365 ns           0.6 ns  run R13, clock check
SRAM clock pins ahead of their read registers   0.111 to 0.173 ns  0.4 ns  run R13, clock check
=============================================== ================== ======= ==================================

Every port budget counts from the mean clock arrival at the block's
registers, not from the pin. The chip's tree must therefore treat the
``core_clk`` pin as a sink with the block's latency, and balance the chip
registers that exchange data with the block against the mean arrival of
1.989 ns at the slow corner and 0.889 ns at the fast corner (run R13;
release 2.0 had 1.649 and 0.733 ns, and the clock gates of section 3.3 add
the difference). The clock check reads the flow's final extraction of the
layout of run R13, and its tree includes the gated branches and the spare
flops of section 10. The block was timed with
an sg13g2_buf_4 driving ``core_clk``, as on every input.

3.2 ring_clk
------------

``ring_clk`` runs at 25 MHz and is asynchronous to ``core_clk``. It enters
on Metal3 in the ring range of the west edge, and has a small tree of its own
near that edge. The chip need not balance it against ``core_clk``. Its port
budgets count from its own mean arrival at the ring's registers. The
configuration and status cross between the clocks by four-phase handshakes
through two-flop synchronizers, and each crossing path is held to 9.7 ns.
Its mean arrival at the ring's registers is 0.746 ns at the slow corner and
0.341 ns at the fast corner (run R13, sign-off).

3.3 Clock gates
---------------

81 clock gates lie inside the block, each the kit's latch-based gate with a
test enable (sg13g2_slgcp_1) in front of one register group, and 5,762 of
the 6,247 logic flops take their clock from one of them (specification,
section 11.4). They are placed among their registers, and their branches
are balanced with the free registers, so the chip sees them only in the
block's insertion delay and its mean arrival above. Each gate's enable is
timed against the gate's own clock, which arrives earlier than the
registers behind it. The worst enable has 1.598 ns of setup slack at the
slow corner, on the interpolator's output buffer, whose enable comes from
``est_tready``; its budget is that of every input port (section 6.1). The
list of gates with their enables, registers and enable duty on the workload
is written by ``make power-analysis``.

4. Resets and start-up
======================

4.1 Core reset
--------------

``rst_n`` is active low. It may be asserted asynchronously and is released
through a two-flop synchronizer on ``core_clk``, so ``core_clk`` must run for
the release to take effect. Its path from the pin is held to 9.7 ns and, in
the functional mode, has no hold requirement. While ``rst_n`` is low every
core output but ``scan_out`` is zero, so no valid and no ready is high.

After the release the P1 detector writes zeros through its two delay lines,
which takes 512 cycles, and ``smp_in_ready`` rises only then. The carrier
and request paths are ready within a few cycles of the release, and their
ready signals then follow the rules of the Puckerbrush-PSYNC interface,
section 4. No port accepts a transfer in the first cycle after the reset
ends.

A core reset alone clears the core's copy of the configuration to its reset
values and sets the status bit ``core_reset``. The core then asks the ring
for a fresh copy, and the ring sends the configuration of its last update
without help from the host.

From release 1.1 on, ``rst_n`` also clears the ring's side of the status
handshake at once, through a reset synchronizer on ``ring_clk``, which
releases it on the second ``ring_clk`` edge after ``rst_n`` rises. The core's
first report after a core reset therefore always reaches the ring, whatever
the ratio of the clocks, but only once ``ring_clk`` runs. The outcome of each
reset during a ring transfer is given in the Puckerbrush-PSYNC interface,
section 4.6. The configuration handshake across a ring reset needs
``core_clk`` to run faster than ``ring_clk``.

4.2 Ring reset
--------------

``ring_rst_n`` is active low and is released through a two-flop synchronizer
on ``ring_clk``. It is also synchronized into ``core_clk``, where it blocks
configuration loads while asserted. A ring reset alone sets the ring's chain
and its configuration shadow to the reset values, clears the gathered status
and drives ``ring_sdo`` low. The core keeps its configuration and its traffic,
and ignores the ring until the reset has been released in both domains. A
transfer that is under way when the ring reset is asserted either completes
with the whole word or leaves the core's configuration unchanged.

4.3 Reset trees
---------------

Each reset reaches its flops through a buffer tree of its own, built by the
flow to a fixed plan ahead of the clock tree and timing repair
(specification, section 11.1). In the functional mode the release leaves the
second flop of the synchronizer and enters the tree through a bypass
multiplexer. In ``scan_mode`` the bypass selects the reset pin, which reaches
it over a trunk of repeaters, so shift and capture use the same tree. The
trees as built in run R13 are given in the following table, with delays at
the slow corner on the flow's extraction of the routed layout.

==================== ============================ ============================
Item                 ``rst_n``                    ``ring_rst_n``
==================== ============================ ============================
Synchronizer         ``u_core_reset_sync``        ``u_ring.u_ring_reset_sync``
Loads                2,461                        96
Levels               7                            3
Fanout per level     2, 2, 2, 2, 4, 8, 8          2, 8, 8
Farthest load        1.218 ns (limit 2.5 ns)      0.625 ns (limit 1.0 ns)
Pin trunk            4 repeaters, 0.905 ns        3 repeaters, 1.087 ns
                     (limit 1.5 ns)               (limit 1.5 ns)
==================== ============================ ============================

In the functional mode the worst recovery check at the slow corner is met by
+7.305 ns, against the specification's +4.0 ns, and removal by +0.343 ns at
the fast corner (run R13, timed on sign-off's extraction). Section 5 gives
the test modes.

4.4 Programming the ring
------------------------

The ring is a 48-bit shift register on ``ring_clk``, whose map is given in the
Puckerbrush-PSYNC interface, section 3. The host programs it in the following
order:

1. Release both resets with both clocks running, and let two ``ring_clk``
   edges pass after ``ring_rst_n`` rises. The ring reset is released through
   a two-flop synchronizer, so the chain ignores ``ring_sen`` and
   ``ring_upd`` on those two edges, and a word shifted from the first of
   them loses its first bits without any sign at the ports.
2. Shift 48 bits in with ``ring_sen`` high. Bit 47 takes ``ring_sdi`` and
   the chain moves towards bit 0, so bit 0 of the word is sent first.
3. Give one ``ring_clk`` edge with ``ring_upd`` high and ``ring_sen`` low.
   Bits [31:0] become the configuration and are sent to the core, and
   bits [47:32] are loaded with the status gathered since the last update.
4. Shift the next word in. Meanwhile ``ring_sdo`` gives the configuration
   bits first and then the status, from bit 32 to bit 47. Repeat from step 3
   to read the status again.

The configuration reaches the core a few ``core_clk`` cycles after the
update has been synchronized. Until the first transfer after a core reset the
core uses the reset values (``p1_thresh`` 0x0100, ``store_timeout`` 0x0190,
``loop_en`` 1). Note that an update sent after a ring reset and before any
shift loads the core's reset values, not the host's last configuration, so a
host that uses other values must shift them in again before that update.

5. Scan
=======

The block has full scan with eight chains, which are stitched by location
after global placement. The seven ``core_clk`` chains take the core's scan
flops in seven stripes of equal count from west to east, the last up to six
flops shorter. The ``ring_clk`` chain takes every flop of that clock. Each
chain runs up one half of its stripe and down the other, so that it starts
and ends near the scan pins on the south edge, and none ends on the first
stage of a synchronizer. The chains are listed in the following table.

====== ========== =============== ================ ====================================== =====
Chain  Clock      Input           Output           Flops                                  Count
====== ========== =============== ================ ====================================== =====
0      core_clk   ``scan_in[0]``  ``scan_out[0]``  westmost stripe of core_clk flops      885
1 to 5 core_clk   ``scan_in[i]``  ``scan_out[i]``  stripes 1 to 5, west to east           885
6      core_clk   ``scan_in[6]``  ``scan_out[6]``  eastmost stripe, the remainder         882
7      ring_clk   ``scan_in[7]``  ``scan_out[7]``  every ring_clk flop                    140
====== ========== =============== ================ ====================================== =====

The counts are those of the layout of run R13, as the project's shift
check printed them. They include the spare flops of section 10, 77 on ``core_clk``
spread over chains 0 to 6 by place and 8 on ``ring_clk`` in chain 7. The
modes are set by two pins, as the following table gives.

============ ============= ============ ==============================================
Mode         ``scan_mode`` ``scan_en``  Clocks
============ ============= ============ ==============================================
Functional   0             0            ``core_clk`` 103 MHz, ``ring_clk`` 25 MHz
Shift        1             1            both at 25 MHz (40 ns)
Capture      1             0            both at 25 MHz (40 ns)
============ ============= ============ ==============================================

The chip must hold ``scan_mode`` and ``scan_en`` low in functional use. In
``scan_mode`` the reset synchronizers are bypassed and the reset pins drive
the reset trees of section 4.3 directly. The tester holds ``rst_n`` and
``ring_rst_n`` high through shift and capture. It asserts and releases a
reset only while both clocks stand still, and keeps the least times of the
following table at the pins (specification, section 11.3).

=================================================== ==========
Interval                                            Least time
=================================================== ==========
Last rising edge of either clock to a reset edge    10 ns
Reset edge to the next rising edge of either clock  10 ns
Reset low                                           40 ns
=================================================== ==========

Every clock gate is the kit's sg13g2_slgcp_1, whose test
enable is driven by ``scan_en``, so every gated clock runs during shift
whatever the enables hold. In capture ``scan_en`` is low and each gate
follows its functional enable, so a capture cycle clocks only the groups
whose enables the pattern sets, and tests the enable logic through the
registers behind each gate. The gates' latches are not in the chains, and
``scan_mode`` does not act on the gates.

In both test modes every port but the reset pins has a budget of 16 ns
against the 40 ns period, and each reset pin is timed for an edge at the mean
clock arrival of either clock. On the layout of run R13 the worst check of
shift and capture is the recovery from ``rst_n`` through its trunk, the
bypass and the core reset tree, which meets the resets' bound of 9.7 ns,
counted from that arrival, by +5.031 ns at the slow corner. Removal from the
reset pins is met by +0.326 ns at the fast corner, at the ring's status
reset synchronizer. Hold is met by +0.138 ns at the fast corner, and the
project's shift check moved 64 bits through each of the eight chains of the
final layout's netlist, the gated registers included.
Outside shift, ``scan_out`` has no defined value.

6. Timing and power
===================

6.1 Port budgets
----------------

The block's constraints give each interface a budget in the functional mode.
An input budget is the time from the clock edge at the block's registers to
the input's arrival at the pin. An output budget is the time that the chip
needs from the pin to its own register, setup included. The budgets are
listed in the following table.

=============== =========================================== ====== ============================================= ======
Interface       Inputs                                      Budget Outputs                                       Budget
=============== =========================================== ====== ============================================= ======
Samples         ``smp_in_valid``, ``smp_in_data``,          3.9 ns ``smp_in_ready``, ``smp_out_valid``,          4.4 ns
                ``smp_out_ready``                                  ``smp_out_data``
FFT carriers    ``car_tvalid``, ``car_tdata``,              4.9 ns ``car_tready``                                4.9 ns
                ``car_tlast``, ``car_tuser``
Requests        ``req_valid``, ``req_data``                 3.9 ns ``req_ready``                                 4.4 ns
Estimates       ``est_tready``                              3.9 ns ``est_tvalid``, ``est_tdata``, ``est_tlast``  4.4 ns
P1 results                                                         ``p1_stb``, ``p1_data``                       4.9 ns
Scan            ``scan_en``, ``scan_mode``, ``scan_in``     4.9 ns ``scan_out``                                  4.9 ns
Register ring   ``ring_sdi``, ``ring_sen``, ``ring_upd``    16 ns  ``ring_sdo``                                  16 ns
=============== =========================================== ====== ============================================= ======

Budgets on ``core_clk`` count from its mean arrival against the 9.708 ns
period with 0.3 ns of setup uncertainty. Those of the ring, and of
``scan_in[7]`` and ``scan_out[7]``, count from the mean arrival of
``ring_clk`` against 40 ns. Every minimum delay is zero, so an input may
change from the clock edge at the block's registers on, and an output changes
no earlier than that edge. The resets have no budget but a bound of 9.7 ns
from the pin. Every input was timed with an sg13g2_buf_4 driving it and every
output with a load of 15 fF. At these budgets run R13 met setup by
+1.169 ns at the slow corner, on an SRAM read path inside the block, and
hold by +0.138 ns at the fast corner, on a scan link inside the block. The
worst output met its budget by +1.997 ns (``req_ready``). The slack of
each interface is given in section 6.2.

6.2 Timing models
-----------------

The hand-off views include Liberty timing models of the block at the slow and
fast corners, each written in a session of its own from the final layout,
with parasitics extracted as sign-off extracts them and the constraints'
5% derates. The models leave out the bounds on the crossings between the two
clocks and on the resets, so they may be tighter than the block there.

The read-back check (``make check-views``) places each model in an empty top
beside the abstract, times every port against the budgets of section 6.1 and
compares the result with the block's own timing on its final layout. The
table below gives the worst slack of each interface, model and block, in ns.
Setup and hold at the inputs and the outputs' slack against their budgets
count from the block's reference register, whose clock arrival is given
after the table. The gap is the widest difference of any port, model less
block. It leaves out the clock path that the block shares with the reference
register, which a model cannot carry. The figures come from the layout and
the hand-off views of run R13. From release 1.1 on, the models also carry a
setup arc of ``rst_n`` against ``ring_clk``, from the ring's reset
synchronizer of the status handshake. ``rst_n`` is asynchronous to both
clocks, and the block holds its path to 9.7 ns.

=============== ====== ===== ================= ================= ================= ================= =======
Interface       Corner Ports Input setup       Input hold        Output setup      Output hold       Gap ns
=============== ====== ===== ================= ================= ================= ================= =======
Samples         slow   52    2.707 / 2.702     0.607 / 0.613     2.938 / 2.985     0.528 / 0.562     -0.007
Samples         fast   52    4.404 / 4.401     0.223 / 0.227     4.209 / 4.232     0.161 / 0.176     -0.005
FFT carriers    slow   123   1.994 / 1.989     0.517 / 0.522     2.695 / 2.775     1.052 / 1.120     -0.007
FFT carriers    fast   123   3.541 / 3.539     0.165 / 0.169     3.863 / 3.922     0.307 / 0.357     -0.005
Requests        slow   34    2.464 / 2.459     0.774 / 0.779     1.805 / 1.997     2.133 / 2.309     -0.011
Requests        fast   34    4.395 / 4.391     0.229 / 0.233     3.873 / 3.910     0.693 / 0.723     -0.005
Estimates       slow   227   1.362 / 1.357     0.852 / 0.858     3.221 / 3.340     0.278 / 0.345     -0.007
Estimates       fast   227   3.995 / 3.991     0.278 / 0.282     4.335 / 4.373     0.097 / 0.127     -0.005
P1 results      slow   41    -                 -                 3.221 / 3.268     0.510 / 0.545     -0.007
P1 results      fast   41    -                 -                 4.013 / 4.036     0.148 / 0.164     -0.005
Register ring   slow   4     19.691 / 19.686   0.997 / 1.001     22.017 / 22.073   1.202 / 1.248     -0.006
Register ring   fast   4     22.206 / 22.203   0.346 / 0.349     23.072 / 23.099   0.410 / 0.431     -0.004
Scan            slow   18    2.513 / 2.507     0.553 / 0.558     2.141 / 2.208     0.609 / 0.644     -0.007
Scan            fast   18    3.794 / 3.791     0.214 / 0.217     3.616 / 3.654     0.178 / 0.193     -0.005
=============== ====== ===== ================= ================= ================= ================= =======

The reference register of ``core_clk`` sees the clock 1.890 ns (early) to
2.089 ns (late) after the pin at the slow corner and 0.845 to 0.934 ns at the
fast corner, and that of ``ring_clk`` 0.709 to 0.784 ns and 0.324 to
0.358 ns. Every model lies within 3% or 25 ps of the block at every port.
Both models are read by the static timer and by synthesis with 503 port bits
each.

6.3 Power and activity
----------------------

The sign-off command ran the testbench's workload on the final netlist at
103 MHz, with extracted parasitics at the typical corner. The workload lasts
59,922 ``core_clk`` cycles and holds 5,048 samples, one P1 detection and one
decode, one 32K P2 symbol of 6,961 beats and 109 requests with 6,976
estimate beats, with ``ring_clk`` running throughout. The figures are given
in the following table.

============================ ================================= ============
Figure                       Value                             Run
============================ ================================= ============
Workload power               16.53 mW (release 2.0: 44.79 mW)  R13
Sequential                   5.83 mW                           R13
Clock tree and gates         4.67 mW                           R13
SRAMs                        2.93 mW, see below                R13
Combinational                3.11 mW                           R13
Leakage, typical corner      16.8 uW                           R13
Leakage, slow corner         86.8 uW                           R13 model
Leakage, fast corner         37.9 uW                           R13 model
============================ ================================= ============

Nearly every register of the block takes its clock from a gate that opens
only in the cycles in which the register loads (section 3.3), so the power
follows the work. A unit that is idle spends only its free tree, its gates'
clock pins and its few free registers. The workload keeps the interpolator
busy in 12% of the cycles, the P2 front end in 12%, the decoder in 16% and
the detector, which works on every sample, in about two thirds. A chip that
streams P2 symbols and requests without a break keeps the front end, store
and interpolator busy all the time and will see the power of those units
rise about sevenfold, towards their release 2.0 figures (interpolator 10.7
mW of flops at most, front end 3.0 mW, store 1.9 mW). Back-pressure on
``est_tready`` opens the interpolator's output buffer gates, which the
workload never does.

Sign-off computes an SRAM's power from its pins' states taken one at a
time, so an access counts only as often as the enables happen to coincide
by chance. From the access counts of the workload and the kit's access
energies (91.8 pJ a read and 110.9 pJ a write for the 1024x64 macro, 68.9
and 80.0 pJ for the 512x64), the eight macros spend about 9.7 mW, against
2.9 mW in the report. The difference was 3.4 mW in release 2.0 (9.9
against 6.5 mW); this release holds the store's write enables low while
the banks are off, which saves about 0.2 mW but moves the report's figure
by 3.5 mW. With the macros counted by access, the workload takes about 23.3
mW against 48.3 mW for release 2.0.

The leakage of the slow and fast corners is that of the timing models, from
the layout tool's power report at each corner with the SRAMs included.
Glitches are not counted in the workload power.

7. What the chip must add
=========================

The chip must add the following, which the block does not hold:

- Metal fill. The block's GDS has filler cells in its rows and no metal fill
  on any layer, and the kit's density rules were not run on it (run R13).
  The chip's fill must cover the outline and meet the kit's density rules on
  the merged layout.
- The TopMetal2 grid over the straps of section 2, with TopVia2 at every
  crossing.
- Memory test. The SRAM wrappers tie each SRAM's BIST inputs inactive and
  ``A_DLY`` to 1 inside the block, and no port reaches them, so the chip's
  test plan must cover the eight SRAMs by other means.
- Test patterns. The block is delivered with stitched chains and no ATPG
  patterns or fault coverage. The specification names none, so patterns are
  made at the chip from the hand-off netlist and constraints.
- A sample buffer ahead of ``smp_in``. After a detection no sample is
  accepted for 54 cycles (Puckerbrush-PSYNC interface, section 4.1), in
  which about five tuner samples arrive at 9.14 MS/s, so the chip must hold
  them until ``smp_in_ready`` returns.
- The clock generator and its tree balanced against the block's latency
  (section 3.1), and the functional values of ``scan_mode`` and ``scan_en``.

8. Not checked
==============

The block's sign-off passed every check in run R14 (release 3.1, on the
layout of run R13). The following were not checked by it, and each is left
to the chip or to a later run:

- Crosstalk. Timing used extracted parasitics with 5% derates, and no
  coupling or noise analysis was run.
- Electromigration. The current density in the straps, rails and signal
  wires was not judged.
- Dynamic IR drop. Only the static drop of section 2.3 was computed.
- Metal density. The density rules were not run, and the block holds no
  metal fill.
- The kit's extra DRC rules. The main sign-off configuration leaves them
  out, as at a release. They ran clean apart on the GDS of release 3.1
  (run record R13, section 7).
- Inside the SRAMs. DRC and LVS treat the kit's SRAMs as black boxes, whose
  pins and the spacing to their metal are checked.
- Antenna effects across the block's edge. The block's antenna check sees
  only the block's own wires, so the chip's wires to each pin must be checked
  at the chip against the gates behind the pins.
- SRAM timing corners. The kit gives the SRAMs' fast view at 1.32 V and
  -55 C only, while the standard cells' fast corner is at 1.32 V and -40 C.
  The flow and the hand-off fast model pair the two. The smallest hold
  margin at an SRAM input, +0.143 ns at the fast corner on an address pin
  of pair bank 3 (layout tool on the routed extraction, run R13), rests on
  that view.
- Trunk spacing. The routing check held the trunk's double-width nets to the
  ordinary spacing, not to their rule's double spacing (run R13).
- Crossings in the timing models. The hand-off Liberty models leave out the
  9.7 ns bounds between ``core_clk`` and ``ring_clk`` (section 6.2).
- Scan function. The testbench holds ``scan_mode`` and ``scan_en`` low. Scan
  was checked only by the shift through every chain of section 5, in which
  every clock gate is held open; capture through the gates was not
  simulated.
- SRAM power. Sign-off's power takes each SRAM's enables as independent and
  counts too few accesses; section 6.3 gives the count by access.
- Activity beyond the workload. The power of sections 2.3 and 6.3 is that
  of the testbench's workload, in which most units idle; no run with
  continuous P2 symbols, requests or back-pressure was measured.

9. Channel estimates
====================

Requests are answered in order, and while ``est_tready`` is high the first
beat of each leaves at most 10 cycles after its handshake. A request holds
the request port for at least three cycles, so with the store READY and
``req_valid`` and ``est_tready`` held high, requests of N beats are taken
every max(N, 3) cycles. One-beat requests then give one estimate beat in
three cycles and two-beat requests two in three, while requests of three
beats or more give a beat in every cycle (specification, section 8.2, and
``make check-request-rate``). An equalizer that needs short runs of carriers
at full rate must join them into requests of at least three beats.

Each estimate beat gives both transmitters' responses, interpolated between
pilot pairs (specification, section 8). A path delayed from the start of the
FFT window turns the channel from carrier to carrier, and the estimate of
each transmitter then has two errors: its own channel's interpolation error,
and a leakage of the other transmitter's channel. The leakage comes from the
half sum and half difference of each pilot pair, which separate the two
transmitters. The following table gives both for one path, relative to its
amplitude, as the specification derives them (section 8.3) for the inside
of a symbol without noise. The model's own estimates in 1K, 8K and 32K
extended, at N/256, N/64 and N/32, lie within 0.02 points of these figures
for both transmitters, and the model test ``test_estimates_against_delay``
holds them to the bounds of the specification.

========= ========== ============ ======================
Delay     Own error  Leakage      Own error, release 1.2
========= ========== ============ ======================
N/1024    0.31%      0.92%        0.92%
N/512     0.62%      1.84%        1.84%
N/256     1.25%      3.67%        3.69%
N/128     2.65%      7.30%        7.40%
N/64      6.32%      14.27%       15.00%
N/32      18.10%     25.96%       31.32%
N/16      54.11%     37.13%       66.90%
========= ========== ============ ======================

Release 1.2 placed each pair 1.5 carriers from the point that it measures
(design review F15), and its leakage was the same. Both errors count the
delay from the window start, so the FFT engine's window placement sets them
as much as the channel does, and a pre-echo gives the figures of the same
delay after the start. For several paths each path adds its own share in
proportion to its amplitude, so the figures of the longest delay, times the
sum of the path amplitudes, bound the rms error of either estimate. The
first transmitter's estimate carries the leakage of the second
transmitter's paths, and the reverse.

10. Spare cells and metal-only changes
======================================

From release 2.0 the base layers carry spare cells, so that a later fix of
the block can be made in Metal1 to Metal5 and Via1 to Via4 alone, after the
chip's base masks are ordered. TopVia1, TopMetal1, TopVia2 and TopMetal2 are
not touched by such a fix, so the block's straps and pins, and the chip's
grid and wires above the block, stay as they are.

The spares stand in 79 groups spread over the core, 77 among the core logic
and 2 beside the register ring, so that every cell of logic has a group
within 200 um (specification, section 15). In the layout of run R13 the
farthest cell of logic is 182 um and the farthest ring register 199 um from
a group (the project's spare check). The spares of release 3.1 are given in
the following table.

=========== ==================== ====== ====================================
Kind        Cell                 Count  Note
=========== ==================== ====== ====================================
inv         sg13g2_inv_2         237    three in each group
nand2       sg13g2_nand2_1       158    two in each group
a22oi       sg13g2_a22oi_1       158    two in each group
buf         sg13g2_buf_4         79     one in each group, as are the
                                        eleven kinds below
nor2        sg13g2_nor2_1        79
a21oi       sg13g2_a21oi_1       79
o21ai       sg13g2_o21ai_1       79
xor2        sg13g2_xor2_1        79
nand3       sg13g2_nand3_1       79
nor3        sg13g2_nor3_1        79
mux2        sg13g2_mux2_1        79
and2        sg13g2_and2_1        79
nor2b       sg13g2_nor2b_1       79
nand4       sg13g2_nand4_1       79
nor4        sg13g2_nor4_1        79
core flop   sg13g2_sdfrbpq_1     77     one in each core group
ring flop   sg13g2_sdfrbpq_1     8      four in each ring group
=========== ==================== ====== ====================================

The groups also hold 555 tie cells. The hand-off list ``psync_spares.tsv``
gives every spare gate and flop with its instance, cell, clock domain and
place. Unused spare gates have every input tied low, drive nothing and are
marked ``dont_touch``. Spare flops are on their domain's free clock tree,
never behind a clock gate, and on the scan chains, with D tied low and the reset held off, so they shift and
capture like any other flop and the chain lengths of section 5 include
them.

A metal-only fix is made by the block's own ECO stage (specification,
section 15.6) and signed off by its own configuration, which holds the base
layers, pins and outline and allows no cell change. The chip then takes the
new GDS, netlist, parasitics and timing models, and the pins and outline of
the abstract stay as they are.

The stage was rehearsed by fixing findings F13 and F14 together on a
scratch layout, built with the release flow from the RTL with both faults
put back, in run R11 on release 2.0, in run R12 on release 3.0 and in run
R13 on release 3.1. The results are given in the following table.

=============================== ================== ================== ==================
Figure                          Run R11            Run R12            Run R13
=============================== ================== ================== ==================
Spares taken                    12: 2 ring flops,  77, among them 2   10: 2 ring flops,
                                7 gates and 3      ring flops and the 5 gates and 3
                                buffers            cone of 69 gates   buffers
                                                   of the F14 flag
Cells added, removed, moved     0                  0                  0
or resized
Nets rerouted                   37                 175                29
Layers changed                  Metal2 to Metal5   Metal1 to Metal5   Metal1 to Metal5
                                and Via1 to Via4   and Via1 to Via4   and Via1 to Via4
                                                   at most            at most
Frozen items                    held               held               held
Setup, func, slow corner        +1.394 ns          +1.141 ns          +1.221 ns
Hold, fast corner               +0.121 ns          +0.119 ns          +0.130 ns
=============================== ================== ================== ==================

Every frozen item of the sign-off configuration (base layers, pins, ports,
outline, clock tree and the layers above Metal5) was held in each run. In
release 3.0 synthesis built the decoder's ``buffer_free`` flag from the
state and counters directly, so its fix took a cone of 69 gates, some of
them from groups up to 500 um away where the nearer groups had run out of
the kind. In release 3.1 the flag's cone stops at nets that other
registers already read, and the fix takes 5 gates. A larger fix near
the decoder could still run out of spares. The rehearsal of run R13 was
signed off in run R14 with the release (SIGNOFF PASS, its final DEF equal
to R13's). The change logs and layouts are given in run records R11 to
R13.
