.. ===========================================================================
.. r08_release.rst : release 1.0 from a clean checkout
.. ===========================================================================

================================
R08 Release 1.0
================================

1. Run
======

A clean clone of commit 7cb2cd0, with ``build/`` linked to an empty folder,
built every stage, the hand-off views and the whole sign-off with ``make
signoff THREADS=6``. The clone was then moved to commit 5d6327b, whose
changes since 7cb2cd0 are documents and the figures recorded by run R07, and
``make signoff THREADS=8`` ran again, reusing every flow stage by its input
hashes. On the same layout ``signoff run signoff/psync.toml -j 8 --release``
gave the release verdict. Commit 5d6327b is release 1.0.

2. Layout
=========

The clean build gave the same layout as run R07. Its DEFs after detailed
routing and of the final layout equal R07's, and its GDS differs from R07's
only in the time stamps of the library and of its 271 structures (272 of
7,006,057 records). The ECO stage logged the same changes (328 cells added,
120 resized, 815 nets rerouted).

3. Results
==========

The first ``make signoff``, on commit 7cb2cd0, passed every check but
``record``, because that commit still held the figures of R06 in
``runs/signoff.csv``. The project's own checks passed. On commit 5d6327b
``make signoff`` and the release run both gave:

.. code-block:: text

    SIGNOFF PASS psync: 32 passed; not applicable: frozen, levels

The release run (``--release``) passed with nothing open, the 12 planted
faults caught and the three committed views equal to the fresh build. Its
figures equal R07's, which the run record R07 tabulates: setup +1.143 ns
(func, slow), hold +0.119 ns (fast), shift and capture +1.832 ns, mean clock
latency 1.664 ns and skew 0.197 ns, 40,665 logic cells, cell area
821,475 um2, die area 5,542,070 um2 against the goal of 5,542,100 um2,
static drop 0.212%, workload power 44.0 mW, no router or DRC violation and
LVS clean. The project's own checks passed on the same layout: floorplan,
scan flush through all eight chains, four-state simulation, clock tree
(insertion 1.730 ns, skew 0.368 ns) and the read-back of the views.

The worst paths of the release run (``make record-paths``) are those of R07:

.. code-block:: text

    Setup, func mode, slow corner
    mode   slack depth   cell   wire   skew uncert library  startpoint                          endpoint
    func   1.128     2  8.133  0.009  0.177  0.300   0.316  u_pairs.u_bank3.u_macro/A_DOUT[47]  u_pairs.rd_data3[47]$_DFF_P_/D
    func   1.140     3  8.116  0.010  0.172  0.300   0.312  u_pairs.u_bank4.u_macro/A_DOUT[41]  u_pairs.rd_data4[41]$_DFF_P_/D
    func   1.195    44  7.666  0.034 -0.174  0.300   0.339  u_p1det.fine_count[2]$_DFF_PP0_/Q   u_p1det.vector_x[34]$_DFF_PP0_/D

    Hold, every mode, fast corner
    mode                slack depth   cell   wire   skew uncert library  startpoint                          endpoint
    func,capture,shift  0.119     2  0.274  0.003 -0.059  0.050   0.167  u_p1det.sample_enable$_DFF_PP0_/Q   u_p1det.u_sample_line.u_macro/A_MEN
    func,capture,shift  0.125     2  0.241  0.002 -0.091  0.050   0.158  u_p1dec.sram_write_q$_DFF_PP0_/Q    u_p1dec.u_spectrum.u_macro/A_WEN
    func,capture,shift  0.135     2  0.290  0.002 -0.060  0.050   0.166  u_p1det.product_enable$_DFF_PP0_/Q  u_p1det.u_product_line.u_macro/A_MEN

The excerpt is timed by the layout tool on sign-off's parasitics, and sign-off
gives the first two setup paths 1.143 and 1.156 ns (run record R07, section
5). The pictures of R07 (``routed.png``, ``clock.png``, ``congestion.png``)
show this layout.

4. Extra DRC rules
==================

The kit's extra DRC rules were run on R07's GDS, whose content the release
GDS repeats (section 2), by a copy of the configuration that sets
``extra_rules = true``, with ``signoff run ... --only drc -j 4`` (74 minutes).
The main and the extra rules found no marker, and the report no longer noted
the extra rules as left out:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4409 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The copy of the configuration is not kept in the repository, and the main
configuration leaves the extra rules out, as a release run does.

5. Hand-off
===========

``make handoff`` wrote the views below into ``build/handoff/``, and the LEF
and both Liberty models equal the copies in ``release/`` (sign-off
``rebuilt``, 3 of 3). The read-back check passed at both corners, every
model within 3% or 25 ps of the block.

=================== ============= =========================================================
View                Size          Content
=================== ============= =========================================================
psync.gds           65,990,666 B  layout as signed off, the kit's cells and SRAMs merged
psync.lef           123,961 B     abstract: pins on their edges and layers, Metal1 to
                                  TopMetal1 obstructed outside pins and straps, TopMetal2 free
psync_slow.lib      1,558,910 B   timing model, slow corner, area and leakage
psync_fast.lib      1,583,060 B   timing model, fast corner, area and leakage
psync.v             6,269,460 B   routed netlist without fill cells
psync_func.sdc      243,539 B     constraints of the functional mode
psync_shift.sdc     244,035 B     constraints of scan shift
psync_capture.sdc   244,035 B     constraints of scan capture
psync.spef          53,776,059 B  nominal RC with the technology LEF's cut resistances
=================== ============= =========================================================

The GDS, netlist and SPEF stay in the build folder and are not committed.

6. Open
=======

Nothing of the sign-off is open. The following were not checked, and the
integration notes, section 8, list them for the chip: crosstalk,
electromigration, dynamic IR drop, metal density, the inside of the SRAMs,
antennas across the block's edge, and the trunk's double spacing, which the
routing check held to the LEF's single spacing. The worst-path excerpt is
timed by the layout tool and reads 15 ps less slack than sign-off on the SRAM
read paths (run record R07, section 5).
