.. ===========================================================================
.. r06_trunk_and_tags.rst : clock trunk and symbol tags, full sign-off run
.. ===========================================================================

=================================================
R06 Clock trunk and symbol tags, full sign-off run
=================================================

1. Run
======

Commit 876af8a was taken from synthesis to GDS (``make final THREADS=8``,
about 2.5 minutes) and judged with ``signoff run signoff/psync.toml -j 10
--record`` (26 minutes). The kit's extra DRC rules were run once on the same
GDS by a copy of the configuration with ``extra_rules = true`` and ``--only
drc`` (section 4).

2. Changes since R04
====================

The RTL changed once after the freeze, for review findings R14 and R15
(commit 0219bde). A store timeout no longer waits for the equalizer, and P2
symbols carry a tag that requests name. ``car_tuser`` grew to 8 bits, and the
sign-off configuration now allows only ``req_data[31:28]`` as unread. A first
sign-off run on that RTL, with the old clock tree, failed only on that allow
list and on the record (wire length 2.786 m against 2.713 m, beyond 2%).

The clock stage now builds the plan's trunk: four sg13g2_buf_16 from the
southwest pin along the south band and up the corridor to a root in channel
A, and a tap for the 1,561 sinks below row 2, padded by three buffers to the
root's arrival on global routes. The first run of the new stage stopped the
sign-off command's netlist checks, because each trunk net had taken the name
of its buffer:

.. code-block:: text

    ERROR rtl          0 of 1 items passed, 31 s
            error run: yosys exited with 1: .../layout/final.v:172416: ERROR: Cannot add cell
            `\core_clk_pad_0' because a signal with the same name was already created

The nets now end in ``_out`` (commit 876af8a), and the layout is otherwise the
same.

3. Results
==========

The verdict line was:

.. code-block:: text

    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are compared with R04 in the following table.

================================== ==================== ====================
Figure                             R04                  R06
================================== ==================== ====================
Setup slack, func, slow            +0.396 ns            +0.430 ns
Hold slack, func, slow / fast      +0.168 / +0.045 ns   +0.130 / +0.045 ns
Setup slack, shift and capture     +3.846 ns            +4.253 ns
Mean clock latency, skew           1.669 ns, 0.211 ns   1.678 ns, 0.213 ns
Port skew                          0.101 ns             0.088 ns
Logic cells (synthesis)            40,412               40,549
Placed cells                       51,026               51,104
Wire length                        2.71 m               2.79 m
Router and DRC violations          0 and 0              0 and 0
Static IR drop                     0.093 %              0.071 %
Power, workload                    42.8 mW              43.5 mW
Line and branch coverage           99.7 % and 98.8 %    99.7 % and 98.8 %
Mutants caught, all and control    29 of 30, 18 of 20   29 of 30, 19 of 20
================================== ==================== ====================

The project's own checks passed on the same layout. The clock check read an
insertion delay of 1.771 ns and a skew of 0.388 ns with the SRAM leads
(0.245 to 0.371 ns ahead of each SRAM's read registers). The scan flush moved
64 bits through each of the eight chains, the four-state simulation found
all 16 control outputs known after reset, and the floorplan and flow checks
passed.

The trunk costs a little against the tree builder's own tree, built from
the RTL of commit c1cca4e by the same commands (flow extraction): insertion 1.771 against 1.652 ns, skew
0.388 against 0.347 ns, and 591 hold buffers against 443. Setup is the same
within 0.03 ns, and the clock cells take 21,682 against 20,234 um2.

4. Extra DRC rules
==================

The kit's extra DRC rules were run once on the same GDS, by a copy of the
configuration that sets ``extra_rules = true``, with ``signoff run ... --only
drc -j 4`` (77 minutes). The main and the extra rules found no marker, and
the report no longer noted the extra rules as left out:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4618 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The copy of the configuration is not kept in the repository, and the main
configuration still leaves the extra rules out, as a release run does.

5. Not checked
==============

The hold margin at the fast corner is still thin (0.045 ns, on the pair
write data into bank 0, against the SRAM's hold requirement). The routing check
notes that nets with the trunk's non-default rule were held to the LEF's
spacing, not to the rule's double spacing.
