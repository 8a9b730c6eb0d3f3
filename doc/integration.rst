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
Placed cells       52,156                       run R10
Cell area          821,698 um2                  run R10, SRAMs excluded
================== ============================ ======================================

The strip of about 10 um between the core and the outline holds no cells.
The pins lie on the outline itself.

1.2 Pins
--------

Each interface has its own range on one edge. The pins of the west and east
edges are on Metal3 and those of the north and south edges on Metal2. The
ranges are the regions given to the pin placement, and the exact positions
are in the hand-off abstract. They are listed in the following table.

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
Workload power               44.0 mW      run R10, typical corner
Supply current               about 37 mA  run R10, at 1.2 V
Static drop                  0.212 %      run R10
Limit of the specification   3 %          per rail
============================ ============ ============================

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
Mean clock arrival at the registers             1.664 ns                   run R10, sign-off
Skew at the registers                           0.197 ns           0.6 ns  run R10, sign-off
Registers on port paths, spread about the mean  0.064 ns                   run R10, sign-off port skew
Largest insertion delay                         1.785 ns           2.7 ns  run R10, clock check
Skew with the SRAM clock pins                   0.375 ns           0.6 ns  run R10, clock check
SRAM clock pins ahead of their read registers   0.204 to 0.326 ns  0.4 ns  run R10, clock check
=============================================== ================== ======= ==================================

Every port budget counts from the mean clock arrival at the block's
registers, not from the pin. The chip's tree must therefore treat the
``core_clk`` pin as a sink with the block's latency, and balance the chip
registers that exchange data with the block against the mean arrival of
1.664 ns at the slow corner and 0.740 ns at the fast corner (run R10). The
clock check of run R10 reads the hand-off extraction, which gives the
release 1.0 layout the same figures; the 1.730 and 0.368 ns of run R07 came
from the flow's own final extraction. The block was timed with an
sg13g2_buf_4 driving ``core_clk``, as on every input.

3.2 ring_clk
------------

``ring_clk`` runs at 25 MHz and is asynchronous to ``core_clk``. It enters
on Metal3 in the ring range of the west edge, and has a small tree of its own
near that edge. The chip need not balance it against ``core_clk``. Its port
budgets count from its own mean arrival at the ring's registers. The
configuration and status cross between the clocks by four-phase handshakes
through two-flop synchronizers, and each crossing path is held to 9.7 ns.
Its mean arrival at the ring's registers is 0.765 ns at the slow corner and
0.352 ns at the fast corner (run R10, sign-off).

4. Resets and start-up
======================

4.1 Core reset
--------------

``rst_n`` is active low. It may be asserted asynchronously and is released
through a two-flop synchronizer on ``core_clk``, so ``core_clk`` must run for
the release to take effect. Its path from the pin is held to 9.7 ns and has
no hold requirement. While ``rst_n`` is low every core output but
``scan_out`` is zero, so no valid and no ready is high.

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

4.3 Programming the ring
------------------------

The ring is a 48-bit shift register on ``ring_clk``, whose map is given in the
Puckerbrush-PSYNC interface, section 3. The host programs it in the following
order:

1. Release both resets with both clocks running.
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
0      core_clk   ``scan_in[0]``  ``scan_out[0]``  westmost stripe of core_clk flops      871
1 to 5 core_clk   ``scan_in[i]``  ``scan_out[i]``  stripes 1 to 5, west to east           871
6      core_clk   ``scan_in[6]``  ``scan_out[6]``  eastmost stripe, the remainder         868
7      ring_clk   ``scan_in[7]``  ``scan_out[7]``  every ring_clk flop                    132
====== ========== =============== ================ ====================================== =====

The counts are those of the layout of run R10. The stitching step printed
them for release 1.0, and ECO 1 put its two new ``ring_clk`` flops into chain
7 after ``u_ring.status_ack``. The modes are set by two pins, as the following
table gives.

============ ============= ============ ==============================================
Mode         ``scan_mode`` ``scan_en``  Clocks
============ ============= ============ ==============================================
Functional   0             0            ``core_clk`` 103 MHz, ``ring_clk`` 25 MHz
Shift        1             1            both at 25 MHz (40 ns)
Capture      1             0            both at 25 MHz (40 ns)
============ ============= ============ ==============================================

The chip must hold ``scan_mode`` and ``scan_en`` low in functional use. In
``scan_mode`` the reset synchronizers are bypassed and the reset pins drive
the flops directly, so the tester must hold ``rst_n`` and ``ring_rst_n`` high
while it shifts. Every clock gate is the kit's sg13g2_slgcp_1, whose test
enable is driven by ``scan_en``, so every gated clock runs during shift. In both test modes every
port has a budget of 16 ns against the 40 ns period. Run R10 met setup in
shift and capture by +1.820 ns (a recovery check from ``rst_n`` through the
core reset tree, held to the resets' bound of 9.7 ns) and hold by +0.119 ns,
and the project's shift check moved 64 bits through each of the eight chains
of its netlist.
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
output with a load of 15 fF. At these budgets run R10 met setup by +1.143 ns
at the slow corner and hold by +0.119 ns at the fast corner.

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
register, which a model cannot carry. The figures come from the layout of
run R10. The models of release 1.1 also carry a setup arc of ``rst_n``
against ``ring_clk``, from the ring's new reset synchronizer; ``rst_n`` is
asynchronous to both clocks, and the block holds its path to 9.7 ns.

=============== ====== ===== ================= ================= ================= ================= =======
Interface       Corner Ports Input setup       Input hold        Output setup      Output hold       Gap ns
=============== ====== ===== ================= ================= ================= ================= =======
Samples         slow   52    3.007 / 3.002     0.590 / 0.596     3.182 / 3.228     0.468 / 0.501     -0.007
Samples         fast   52    4.548 / 4.545     0.217 / 0.221     4.310 / 4.348     0.133 / 0.163     -0.005
FFT carriers    slow   123   1.893 / 1.888     0.538 / 0.543     2.745 / 2.861     1.060 / 1.165     -0.007
FFT carriers    fast   123   3.550 / 3.546     0.166 / 0.170     3.858 / 3.880     0.338 / 0.352     -0.005
Requests        slow   34    2.507 / 2.502     1.060 / 1.066     2.748 / 2.827     1.504 / 1.571     -0.006
Requests        fast   34    4.391 / 4.387     0.356 / 0.360     4.190 / 4.212     0.492 / 0.506     -0.004
Estimates       slow   227   1.764 / 1.759     0.644 / 0.650     2.969 / 3.049     0.377 / 0.444     -0.007
Estimates       fast   227   4.073 / 4.069     0.203 / 0.207     4.266 / 4.289     0.134 / 0.148     -0.005
P1 results      slow   41    -                 -                 3.181 / 3.227     0.510 / 0.544     -0.007
P1 results      fast   41    -                 -                 4.001 / 4.039     0.157 / 0.188     -0.005
Register ring   slow   4     20.049 / 20.047   0.923 / 0.926     21.655 / 21.706   1.477 / 1.521     -0.004
Register ring   fast   4     22.284 / 22.282   0.314 / 0.316     22.958 / 22.990   0.492 / 0.520     -0.002
Scan            slow   18    2.712 / 2.707     0.567 / 0.573     2.273 / 2.318     0.565 / 0.599     -0.007
Scan            fast   18    3.883 / 3.879     0.180 / 0.182     3.620 / 3.658     0.172 / 0.202     -0.005
=============== ====== ===== ================= ================= ================= ================= =======

The reference register of ``core_clk`` sees the clock 1.581 ns (early) to
1.747 ns (late) after the pin at the slow corner and 0.703 to 0.777 ns at the
fast corner, and that of ``ring_clk`` 0.727 to 0.804 ns and 0.334 to
0.370 ns. Every model lies within 3% or 25 ps of the block at every port.
Both models are read by the static timer and by synthesis with 503 port bits
each.

6.3 Power
---------

The sign-off command ran the testbench's workload on the final netlist at
103 MHz, with extracted parasitics at the typical corner. The figures are
given in the following table.

============================ ================================= ============
Figure                       Value                             Run
============================ ================================= ============
Workload power               44.0 mW                           R10
Leakage, typical corner      15.3 uW                           R10
Leakage, slow corner         79.3 uW                           R10 model
Leakage, fast corner         35.4 uW                           R10 model
============================ ================================= ============

Glitches are not counted in the workload power. The leakage of the slow and
fast corners is that of the timing models, from the layout tool's power
report at each corner with the SRAMs included.

7. What the chip must add
=========================

The chip must add the following, which the block does not hold:

- Metal fill. The block's GDS has filler cells in its rows and no metal fill
  on any layer, and the kit's density rules were not run on it (run R10).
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
- The clock generator and its tree balanced against the block's latency
  (section 3.1), and the functional values of ``scan_mode`` and ``scan_en``.

8. Not checked
==============

The block's sign-off passed on run R10. The following were not checked by it,
and each is left to the chip or to a later run:

- Crosstalk. Timing used extracted parasitics with 5% derates, and no
  coupling or noise analysis was run.
- Electromigration. The current density in the straps, rails and signal
  wires was not judged.
- Dynamic IR drop. Only the static drop of section 2.3 was computed.
- Metal density. The density rules were not run, and the block holds no
  metal fill.
- The kit's extra DRC rules. The main sign-off configuration leaves them
  out, as at a release. They were run apart on the GDS of ECO 2 (run record
  R10, section 5).
- Inside the SRAMs. DRC and LVS treat the kit's SRAMs as black boxes, whose
  pins and the spacing to their metal are checked.
- Antenna effects across the block's edge. The block's antenna check sees
  only the block's own wires, so the chip's wires to each pin must be checked
  at the chip against the gates behind the pins.
- SRAM timing corners. The kit gives the SRAMs' fast view at 1.32 V and
  -55 C only, while the standard cells' fast corner is at 1.32 V and -40 C.
  The flow and the hand-off fast model pair the two. The fast-corner hold
  margin of +0.119 ns (run R10) lies on the enable of the P1 detector's
  sample line against the SRAM's hold requirement, so it rests on that view.
- Trunk spacing. The routing check held the trunk's double-width nets to the
  ordinary spacing, not to their rule's double spacing (run R10).
- Crossings in the timing models. The hand-off Liberty models leave out the
  9.7 ns bounds between ``core_clk`` and ``ring_clk`` (section 6.2).
- Scan function. The testbench holds ``scan_mode`` and ``scan_en`` low. Scan
  was checked only by the shift through every chain of section 5.

9. Channel estimates
====================

Each estimate beat gives both transmitters' responses, interpolated between
pilot pairs (specification, section 8). A path delayed from the start of the
FFT window turns the channel from carrier to carrier, and the estimate of
each transmitter then has two errors: its own channel's interpolation error,
and a leakage of the other transmitter's channel. The leakage comes from the
half sum and half difference of each pilot pair, which separate the two
transmitters. The following table gives both for one path, relative to its
amplitude, as the specification derives them (section 8.3) for the inside
of a symbol without noise. The model test ``test_estimates_against_delay``
measures 1K, 8K and 32K at N/256, N/64 and N/32 within 0.03 points of these
figures.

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

The spares stand in groups spread over the core, each within 200 um of the
logic that it serves (specification, section 15). The hand-off list
``psync_spares.tsv`` gives every spare's instance, cell, clock domain and
place. Unused spare gates have every input tied low and drive nothing.
Spare flops are on their domain's clock tree and on the scan chains, with D
tied low and the reset held off, so they shift and capture like any other
flop and the chain lengths of section 5 include them.

A metal-only fix is made by the block's own ECO stage (specification,
section 15.6) and signed off by its own configuration, which holds the base
layers, pins and outline and allows no cell change. The chip team then
takes the new GDS, netlist, SPEF and timing models; the LEF abstract stays
that of release 1.0. The stage was rehearsed on release 2.0's flow by fixing
findings F13 and F14 on a layout built with both faults put back (run record
R11).
