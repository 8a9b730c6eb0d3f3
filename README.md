# Puckerbrush-PSYNC

Puckerbrush-PSYNC is the DVB-T2 P1/P2 preamble synchronizer and MISO channel
estimator of a terrestrial TV demodulator, built as one flat hard macro,
`psync`, in IHP SG13G2 at 103 MHz. It derotates the tuner's samples, detects
and decodes the P1 symbol, turns the P2 pilots into both transmitters' channel
responses in five pair SRAMs, and answers the equalizer's requests with
interpolated estimates, four carriers per clock.

![Routed layout](runs/routed.png)

**Status: release 1.2, SIGNOFF PASS** in run R10: ECO 2 (finding F14, a P2
symbol's first beat taken in the cycle after a decode result and dropped)
patched onto the release 1.1 layout and judged by its own configuration,
`signoff/psync_eco2.toml`, with `--release` from a clean checkout. Releases
1.0 (run R08) and 1.1 (run R09) still build and pass unchanged. See
[Release 1.2](#release-12).

## Targets and results

The table gives each target of the specification against its measured
result in run R10, the ECO 2 layout of release 1.2; where the ECOs left a
figure as release 1.0's run R08 had it, both runs are named. `runs/` has the
records of every run. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates, hold at every corner, all from the sign-off command's own
extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, func | 103 MHz (9.708 ns), 0.3 ns uncertainty | +1.143 ns | R08, R10 |
| Hold, every mode and corner | 50 ps uncertainty | +0.119 ns (fast corner, SRAM enable) | R08, R10 |
| Scan shift and capture | 25 MHz on both clocks | +1.820 ns setup, the recovery of the core reset tree (R08: +1.832 ns), +0.119 ns hold | R09, R10 |
| Port budgets | limits file, by interface | met (sign-off `sdc`, `constrained`, port skew 0.064 ns) | R10 |
| Clock insertion delay | at most 2.7 ns | 1.785 ns on the hand-off extraction (sign-off mean 1.664 ns) | R10, `make eco2-checks` |
| Clock skew | at most 0.6 ns | 0.197 ns (sign-off); 0.375 ns with the SRAM pins' intended lead | R10, `make eco2-checks` |
| Request to first estimate beat | at most 10 cycles | 10 cycles | bench `workload`, R10 |
| 32K P2 symbol | 6,961 cycles | 6,961 cycles | bench `workload`, R10 |
| P1 decode (recorded) | about 9,500 cycles at 16 lanes | 8,819 cycles | bench `workload`, R10 |
| Die area | at most 5,542,100 um2 | 5,542,070 um2 (2,627.52 x 2,109.24 um) | R08, R10 |
| Aspect | about 1.25:1, wider than tall | 1.250:1 | R08 |
| Starting utilization | 46% | 46.7% at placement | R08, `make check-floorplan` |
| Pin sides, clock corner | by interface; `core_clk` southwest | as specified | `make check-floorplan`, R08 |
| Signal layers | Metal1 to Metal5; TopMetal2 left free | as specified | R08 |
| Static IR drop | at most 3% per rail | 0.212% | R10 |
| DRC and LVS | clean | 0 markers; LVS clean | R10 |
| Cell count | about 31,000 planned; at 16 offset lanes, the lowest setting, 40,472 logic cells (specification, section 12) | 40,665 logic cells in the release layout, 7 more after ECO 1 and 4 more after ECO 2 | R08, R09, R10 |

The RTL was frozen at commit 8d7da38 (specification, section 13.3) and changed
twice before release 1.0, for review findings R14 and R15 (commit 0219bde)
and for finding F5 (commit 6d7f5f2). ECO 1 and ECO 2 change it again, each
as a patch in `eco/`. The outline is unchanged.

## Release 1.2

Release 1.2 is commit 873a1e5, ECO 2 on the release 1.1 layout. A clean
checkout of it was built with `make signoff`, which gave SIGNOFF PASS for
release 1.0, ECO 1 and ECO 2, and judged with `signoff run
signoff/psync_eco2.toml --release` (run record R10). The kit's extra DRC
rules ran clean on the ECO's GDS in a separate run. Later commits change
documents, run records and a configuration comment only.

Between symbols, the P2 front end could raise `car_tready` in the cycle
after a decode result, before it showed the result as held, and take the
first beat of a P2 symbol while the pair store was still READY. The symbol
was dropped and every later symbol of the frame took the wrong l (design
review finding F14). The decoder now shows the spectrum buffer free only
from the cycle after its result, once the front end holds it
(specification, section 5.5), so the first beat after a decode waits for an
EMPTY store as interface section 4.2 requires. A search of the RTL for the
same class of fault found no other (design review, section 4). The
released RTL, scripts and stages are unchanged: `eco/` holds the RTL and
testbench patches that make applies on top of ECO 1's, and the ECO is a
scripted stage on the ECO 1 database (`make eco2-layout`). It added 5
cells, removed the 1 that it replaced and moved none, and every margin of
release 1.1 stands (run record R10).

The chip team takes the following from `make eco2-handoff`, in
`build/eco2/handoff/`:

| View | Release 1.2 |
|---|---|
| GDS | `psync.gds`, new |
| Netlist | `psync.v`, new |
| SPEF | `psync.spef`, new |
| Liberty, slow and fast | `psync_slow.lib`, `psync_fast.lib`, new; copies in `release/eco2/`, within 0.1 ps of release 1.1's |
| SDC of each mode | `psync_func.sdc`, `psync_shift.sdc`, `psync_capture.sdc`, unchanged constraints |
| LEF | unchanged, equal to release 1.0's `release/psync.lef` |

The floorplan of the chip needs no change. The FFT engine sees one more
cycle before the first beat after a decode result is taken.

## Release 1.1

Release 1.1 is commit 66ea3ed, ECO 1 on the release 1.0 layout. A clean
checkout of it was built with `make signoff`, which gave SIGNOFF PASS for
release 1.0 and for the ECO, and judged with `signoff run
signoff/psync_eco1.toml --release` (run record R09). The kit's extra DRC
rules ran clean on the ECO's GDS in a separate run. The commits after it up
to 43ba193 change documents and run records only; ECO 2 follows.

A core reset during a status
transfer could leave the ring's stale acknowledge to answer the core's next
request, so `core_reset` was lost and the core ran on its reset
configuration (design review finding F13). The ring's side of the status
handshake is now also cleared by `rst_n`, through a `ring_clk` reset
synchronizer, for any ratio of the two clocks (specification, section 9;
interface, section 4.6). The released RTL, scripts and stages are unchanged:
`eco/` holds the RTL and testbench patches that make applies to a copy, and
the ECO is a scripted stage on the release database (`make eco1-layout`).
It added 7 cells and moved or removed none, and every margin of release 1.0
stands (run record R09).

The chip team takes the following from `make eco1-handoff`, in
`build/eco1/handoff/`:

| View | Release 1.1 |
|---|---|
| GDS | `psync.gds`, new |
| Netlist | `psync.v`, new |
| SPEF | `psync.spef`, new |
| Liberty, slow and fast | `psync_slow.lib`, `psync_fast.lib`, new; copies in `release/eco1/` |
| SDC of each mode | `psync_func.sdc`, `psync_shift.sdc`, `psync_capture.sdc`, unchanged constraints |
| LEF | unchanged, equal to release 1.0's `release/psync.lef` |

The models gain a setup arc of `rst_n` against `ring_clk`, from the new
synchronizer. The floorplan of the chip needs no change.


## Release 1.0

Release 1.0 is commit 5d6327b. A clean checkout of it was built with `make
signoff` and judged with `signoff run signoff/psync.toml --release`, which
gave **SIGNOFF PASS** with 32 checks passed and nothing open (run record
R08). The kit's extra DRC rules ran clean on the same GDS in a separate run.
Later commits change documents, run records, a configuration comment and
the header line of the committed timing models only.

Closed in this release: the ECO stage on the detailed routes, with the
flow's timing within 16 ps of sign-off's; every SRAM input at least
+0.119 ns of hold at the fast corner; the SRAM read data held to 0.064 pF;
the ring chain's reset values; buffers at the pins; the hand-off views and
their read-back; the review faults planted in every sign-off run.

Open: no sign-off item. What this block's sign-off does not check
(crosstalk, electromigration, dynamic IR drop, metal density, the inside of
the SRAMs, antennas across the block's edge, the trunk's double spacing) is
listed for the chip in the integration notes, section 8. The worst-path
excerpt of the run records is timed by the layout tool and reads 15 ps less
slack than sign-off on the SRAM read paths.

## Hand-off

Hand-off views of the final layout (`make handoff`) are the GDS, a LEF
abstract, Liberty models at the slow and fast corners, the routed netlist,
the SDC of each mode and the SPEF. The LEF and both models are kept in
`release/`, and every sign-off run holds them to a fresh build. The
[integration notes](doc/integration.rst) give the outline, pins, supply,
clocks, resets, scan, port budgets and what the chip must add.

## Building

The test command is `.ci/run`, which runs `make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | sign-off of the RTL, testbench, coverage and mutants, and of the patched sources and testbench of ECO 1 and ECO 2; the flow through placement with its constraint, macro, supply and floorplan checks; equivalence of the placed netlist; `signoff run --early` on the placed DEF |
| `make place` | synthesis, floorplan and placement (`build/flow/def/3_place.def`) |
| `make final` | clock tree, routing, the ECO stage on the detailed routes (`make eco`), fill and GDS (`build/flow/gds/psync.gds`) |
| `make handoff` | hand-off views of the final layout in `build/handoff/`: GDS, LEF, netlist, SDC of each mode, Liberty at the slow and fast corners, SPEF |
| `make release-views` | copies the LEF and both Liberty models into `release/` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/psync.toml` and the project's own checks; then the same for ECO 1 (`make eco1-signoff`) and ECO 2 (`make eco2-signoff`) |
| `make eco1-layout`, `eco1-handoff`, `eco1-checks` | ECO 1: patched sources and their synthesis, the patch of the release layout and its GDS; its hand-off views; the project's checks on it |
| `make eco2-layout`, `eco2-handoff`, `eco2-checks` | the same for ECO 2, on the ECO 1 layout |
| `make timing`, `make record-paths` | setup and hold of every stage at both corners; the worst setup, hold, recovery and removal paths of a sign-off run |
| `make check-floorplan`, `check-flow`, `check-scan`, `check-xprop`, `check-clock`, `check-views` | the project's own checks, each with a `-selftest` target that shows it failing on a bad input |

`build/` holds every result and is never committed.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Besides them it uses OpenROAD-flow-scripts with the IHP SG13G2 kit,
OpenROAD and KLayout for pictures and checks, Verilator, and Python 3 with
NumPy for the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, [integration notes](doc/integration.rst), design review table, verification notes |
| `rtl/` | SystemVerilog, one module per file; `psync_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact NumPy model, the standard's figures, the vector generator |
| `tb/`, `tests/cases/` | testbench and the model's generated vectors |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing |
| `scripts/` | the project's own checks and layout helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `release/` | the hand-off LEF and Liberty models, rebuilt and compared in every sign-off run |
| `tests/faults/` | the faults that every sign-off run plants |
| `eco/` | ECO 1 and ECO 2: RTL and testbench patches, their make stages and design files |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | everything that names the team's tools |
