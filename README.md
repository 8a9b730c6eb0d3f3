# Puckerbrush-PSYNC

Puckerbrush-PSYNC is the DVB-T2 P1/P2 preamble synchronizer and MISO channel
estimator of a terrestrial TV demodulator, built as one flat hard macro,
`psync`, in IHP SG13G2 at 103 MHz. It derotates the tuner's samples, detects
and decodes the P1 symbol, turns the P2 pilots into both transmitters' channel
responses in five pair SRAMs, and answers the equalizer's requests with
interpolated estimates, four carriers per clock.

![Routed layout](runs/routed.png)

**Status: release 2.0, SIGNOFF PASS** in run R11 (5d11089): the
base-layer revision for the chip's next tape-out, with findings F13 and F14
in the RTL, the arithmetic findings F15 and F16 fixed, planned reset trees,
spare cells and a rehearsed metal-only ECO stage, built with `make signoff`
and judged with `--release` from a clean checkout. Releases 1.0 to 1.2 still
build and pass from their own commits ([Earlier releases](#earlier-releases)).

## Targets and results

The table gives each target of the specification against its measured
result in run R11, the layout of release 2.0. `runs/` has the records of
every run. Timing is at the slow corner (1.08 V, 125 C) with 5% derates,
hold at every corner, all from the sign-off command's own extraction.

| Target | Specification | Measured in R11 |
|---|---|---|
| `core_clk` setup, func | 103 MHz (9.708 ns), 0.3 ns uncertainty; release target at least +1.0 ns | +1.116 ns |
| Hold, every mode and corner | 50 ps uncertainty; at least +0.10 ns on every SRAM input at the fast corner | +0.129 ns (fast corner, `car_tdata[23]`); every SRAM input at least that |
| Scan shift and capture | 25 MHz on both clocks | +6.909 ns, the recovery of the core reset tree from `rst_n`; hold as above |
| Recovery of the resets | at least +4.0 ns at the slow corner in every mode | +7.233 ns func, +6.910 ns shift and capture (record-paths) |
| Reset trees | depth and delay as planned (specification, section 11.1) | core 7 levels, 1.301 ns; ring 3 levels, 0.632 ns (`make check-reset-tree`) |
| Port budgets | limits file, by interface | met (sign-off `sdc`, `constrained`, port skew 0.116 ns) |
| Clock insertion delay | at most 2.7 ns | 1.684 ns (`make check-clock`; sign-off mean 1.649 ns) |
| Clock skew | at most 0.6 ns | 0.296 ns (`make check-clock`); 0.200 ns (sign-off) |
| Request to first estimate beat | at most 10 cycles | 10 cycles (bench `workload`) |
| 32K P2 symbol | 6,961 cycles | 6,961 cycles (bench `workload`) |
| P1 decode (recorded) | about 9,500 cycles at 16 lanes | 8,819 cycles (bench `workload`) |
| Channel estimate error, one path at N/64 | specification, section 8.3: at most 6.7% own, 14.6% leakage | 6.34% and 14.28% rms (model test) |
| Die area | at most 5,542,100 um2 | 5,542,070 um2 (2,627.52 x 2,109.24 um), release 1.0's outline |
| Pins and abstract | release 1.0's | same places and layers; antenna areas of 233 pins differ (`release/psync_lef_differences.tsv`) |
| Starting utilization | 46% | 46.7% at placement (`make check-floorplan`) |
| Signal layers | Metal1 to Metal5; TopMetal2 left free | as specified |
| Static IR drop | at most 3% per rail | 0.184% |
| DRC and LVS | clean | 0 markers; LVS clean |
| Cells | about 31,000 planned; 40,472 logic cells at 16 offset lanes, the lowest setting (specification, section 12) | 40,526 logic cells as sign-off counts them in the synthesis netlist; 54,179 placed cells as sign-off counts them; 2,330 spare cells in the layout (1,634 gates, 92 flops, 604 ties) |
| Bench time | under 30 s for the twelve runs on an idle machine | 27.1 s with one DRC job beside it (R11) |

## Release 2.0

Release 2.0 is commit 5d11089 (run record R11). A clean checkout of it
was built with `make signoff`, which gave SIGNOFF PASS for the block
(`psync`, 32 checks) and for the metal-only rehearsal
(`psync-metal`), with every project check passing, and was judged with
`signoff run signoff/psync.toml --release`: SIGNOFF PASS with nothing open.
The kit's extra DRC rules ran clean on the same GDS in a separate run.

What changed against release 1.2:

- RTL. Findings F13 and F14, fixed in releases 1.1 and 1.2 by ECOs, are now
  in the RTL and the testbench (specification, section 13.3). Finding F15:
  pair m is now placed on carrier 6m + 2, next to the point that it
  measures, which cuts the estimate's error at a delay spread of N/64 from
  15.0% to 6.3% rms (specification, sections 8.1 and 8.3). Finding F16: a
  P1 detection with a zero correlation vector no longer moves the frequency
  word (specification, section 4.6). Both arithmetic findings change the
  estimates and the frequency loop against release 1.2; the integration
  notes, section 9, give the estimator's error against delay spread.
- Reset trees. Both reset trees are built to a plan before the clock tree
  (specification, section 11.1), and the flow times setup, hold, recovery
  and removal in every mode after placement, the clock tree and routing.
  Recovery rose from +2.053 ns (func) and +1.823 ns (shift and capture) to
  +7.233 ns and +6.910 ns, with the core tree 7 levels deep.
- Spare cells. 86 groups of spare gates and flops lie within 200 um
  of every cell of logic (specification, section 15), listed in
  `release/psync_spares.tsv`.
- Metal-only ECO stage. `make eco-metal` makes a fix with spare cells and
  new wires in Metal1 to Metal5 alone. It was rehearsed by fixing F13 and
  F14 together on a scratch layout built with both faults: 12 spares used, 37 nets rerouted, no cell added, removed, moved or resized, and SIGNOFF PASS of its own configuration
  (run record R11, section 6).

The chip team takes the following from `make handoff`, in `build/handoff/`:

| View | Release 2.0 |
|---|---|
| GDS, netlist, SPEF | `psync.gds`, `psync.v`, `psync.spef`, new base and metal layers |
| Liberty, slow and fast | `psync_slow.lib`, `psync_fast.lib`, new; copies in `release/` |
| SDC of each mode | `psync_func.sdc`, `psync_shift.sdc`, `psync_capture.sdc`, unchanged constraints |
| LEF | `psync.lef` in `release/`: outline, pins, pin layers and obstructions equal to release 1.0's; only the antenna gate and diffusion areas of 233 pins differ, as listed in the integration notes, section 1.2 |
| Spare list | `psync_spares.tsv`, new; copy in `release/` |

Open: no sign-off item. What this block's sign-off does not check
(crosstalk, electromigration, dynamic IR drop, metal density, the inside of
the SRAMs, antennas across the block's edge, the trunk's double spacing) is
listed for the chip in the integration notes, section 8. The twelve bench
runs took 27.1 s with one other job on the machine (run R11, section 4),
and 24.6 s and 34.5 s in the two sign-off runs, which shared it with
layout and sign-off runs. The testbench's listed
gaps are in the verification notes, and the layout tool's timer reads SRAM
read paths 15 ps below sign-off.

## Earlier releases

Releases 1.0 (commit 5d6327b, run R08), 1.1 (commit 66ea3ed, ECO 1 for
finding F13, run R09) and 1.2 (commit 873a1e5, ECO 2 for finding F14, run
R10) are rebuilt from their own commits with `make rebuild-v1.0`,
`rebuild-v1.1` or `rebuild-v1.2`. The target clones the release commit into
`build/releases/<release>/` and runs that commit's own targets there, with
its own RTL, scripts, constraints and sign-off configuration. The layout is
built with 8 threads, as in the release runs, because the router's result
depends on the thread count, and every final DEF is compared with the hash
that its release run gave. The release's own sign-off target then runs with
4 threads (`RELEASE_SIGNOFF_THREADS`). A clone that is already at the right
commit is reused, so remove its folder for a clean build.

| Target | Layouts built and compared | Sign-off |
|---|---|---|
| `make rebuild-v1.0` | release 1.0 (`make final`) | `make signoff`: `psync` and the project's checks |
| `make rebuild-v1.1` | releases 1.0 and 1.1 (`make eco1-layout`) | `make eco1-signoff`: `psync-eco1` and its checks |
| `make rebuild-v1.2` | releases 1.0, 1.1 and 1.2 (`make eco2-layout`) | `make eco2-signoff`: `psync-eco2` and its checks |

In a development run from this repository's head, `make rebuild-v1.2`
took 71 minutes: its three final DEFs were equal to those of the release
runs, and sign-off gave `SIGNOFF PASS psync-eco2: 32 passed; not
applicable: lock, levels`, with every check of the project passing. The
same target run again in the clean checkout of release 2.0 took 101
minutes beside the release run, with the same DEFs and verdict (run record
R11, section 8). Sign-off's lock check looks for the locked limits beside the
project's root, so in a folder under `build/` it finds none and reports
itself as not applicable; the limits file of each release commit is equal
to the locked one.

## Hand-off

Hand-off views of the final layout (`make handoff`) are the GDS, a LEF
abstract, Liberty models at the slow and fast corners, the routed netlist,
the SDC of each mode, the SPEF and the spare list. The LEF, both models and
the spare list are kept in `release/`, and every sign-off run holds them to
a fresh build. The [integration notes](doc/integration.rst) give the
outline, pins, supply, clocks, resets, scan, port budgets, spare cells and
what the chip must add.

## Building

The test command is `.ci/run`, which runs `make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | the model's tests; sign-off of the RTL, testbench, coverage and mutants; the flow through placement with its constraint, macro, supply, floorplan and per-mode timing checks; equivalence of the placed netlist; `signoff run --early` on the placed DEF |
| `make place` | synthesis, floorplan, spare cells, reset trees and placement (`build/flow/def/3_place.def`) |
| `make final` | clock tree, routing, the repair stage on the detailed routes (`make eco`), fill and GDS (`build/flow/gds/psync.gds`); every mode is timed after placement, the clock tree and routing |
| `make handoff` | hand-off views of the final layout in `build/handoff/` |
| `make release-views` | copies the LEF, both Liberty models and the spare list into `release/` |
| `make eco-metal` | the metal-only rehearsal: scratch base with the F13 and F14 faults (`build/metal/base`), fixed on spare cells in metal alone (`build/metal/gds/psync.gds`) |
| `make signoff` | everything from a clean checkout to GDS, the hand-off views and the rehearsal, then `signoff run` of `signoff/psync.toml` and `signoff/psync_metal.toml` side by side and the project's own checks on both layouts |
| `make rebuild-v1.0`, `rebuild-v1.1`, `rebuild-v1.2` | an earlier release from its own commit, in `build/releases/` |
| `make timing`, `make record-paths` | setup and hold of every stage at both corners; the worst setup, hold, recovery and removal paths of a sign-off run |
| `make check-floorplan`, `check-flow`, `check-scan`, `check-xprop`, `check-clock`, `check-views`, `check-reset-tree`, `check-spares` | the project's own checks, each with a `-selftest` target that shows it failing on a bad input |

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
| `release/` | the hand-off LEF, Liberty models and spare list, rebuilt and compared in every sign-off run |
| `tests/faults/` | the faults that every sign-off run plants |
| `eco/` | the metal-only ECO stage and its rehearsal |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | everything that names the team's tools |
