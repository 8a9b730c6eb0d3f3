# Puckerbrush-PSYNC

Puckerbrush-PSYNC is the DVB-T2 P1/P2 preamble synchronizer and MISO channel
estimator of a terrestrial TV demodulator, built as one flat hard macro,
`psync`, in IHP SG13G2 at 103 MHz. It derotates the tuner's samples, detects
and decodes the P1 symbol, turns the P2 pilots into both transmitters' channel
responses in five pair SRAMs, and answers the equalizer's requests with
interpolated estimates, four carriers per clock.

![Routed layout](runs/r13_routed.png)

**Status: release 3.1, signed off (SIGNOFF PASS)** in run R14, on the
layout of run R13. Release 3.1 mends the numbering of P2 symbols (design
review F18) and is laid out again with release 3.0's flow, outline and
pins. Both sign-off configurations pass with nothing open: the block
(`psync`) and the metal-only rehearsal (`psync-metal`), and the block
under the release bars ([Release 3.1](#release-31)). One target of the
specification is missed: the bench time. Releases 1.0 to 3.0 still build
from their own commits ([Earlier releases](#earlier-releases)).

## Targets and results

The table gives each target of the specification against its measured
result in run R14, the sign-off of release 3.1 on the layout of run R13
(its final DEFs are equal to R13's, and so are its figures). `runs/` has the records of
every run. Timing is at the slow corner (1.08 V, 125 C) with 5% derates,
hold at every corner, all from the sign-off command's own extraction.

| Target | Specification | Measured in R14 |
|---|---|---|
| Workload power | at most 31.3 mW, 30% below release 2.0's 44.79 mW (typical corner, func mode, the testbench's workload) | 16.53 mW by sign-off; 23.3 mW with the SRAMs counted by access (release 2.0: 48.3 mW so counted) |
| `core_clk` setup, func | 103 MHz (9.708 ns), 0.3 ns uncertainty; release target at least +1.0 ns | +1.169 ns |
| Hold, every mode and corner | 50 ps uncertainty; at least +0.10 ns on every SRAM input at the fast corner | +0.138 ns (fast corner); every SRAM input at least +0.143 ns (layout tool on the routed extraction) |
| Recovery of the resets | at least +4.0 ns at the slow corner in every mode | +7.305 ns func, +5.031 ns shift and capture (reset edges timed at the mean clock arrival, specification 11.3) |
| Removal of the resets | met in every mode | +0.343 ns func, +0.326 ns shift and capture (fast corner) |
| Reset trees | depth and delay as planned (specification, section 11.1) | core 7 levels, 1.218 ns; ring 3 levels, 0.625 ns (`make check-reset-tree`) |
| Port budgets | limits file, by interface | met (sign-off `sdc`, `constrained`, port skew 0.198 ns) |
| Clock insertion delay | at most 2.7 ns, gated branches included | 2.152 ns (`make check-clock`; sign-off mean 1.989 ns) |
| Clock skew | at most 0.6 ns, gated branches included | 0.365 ns (`make check-clock`, SRAM clock pins included); 0.320 ns (sign-off) |
| Clock gate enables | met at every gate | worst setup slack 1.598 ns (`make check-clock`) |
| Request to first estimate beat | at most 10 cycles | 10 cycles (bench `workload`) |
| 32K P2 symbol | 6,961 cycles | 6,961 cycles (bench `workload`) |
| P1 decode (recorded) | about 9,500 cycles at 16 lanes | 8,819 cycles (bench `workload`) |
| Channel estimate error, one path at N/64 | specification, section 8.3: at most 6.7% own, 14.6% leakage | 6.34% and 14.28% rms (model test) |
| Die area | at most 5,542,100 um2 | 5,542,070 um2 (2,627.52 x 2,109.24 um), release 1.0's outline |
| Pins and abstract | release 3.0's | same places and layers; antenna areas of 216 pins differ (`release/psync_lef_differences.tsv`) |
| Signal layers | Metal1 to Metal5; TopMetal2 left free | as specified |
| Static IR drop | at most 3% per rail | 0.171% |
| DRC and LVS | clean | 0 markers; LVS clean; the kit's extra rules clean on the same layout in a separate run of R13 |
| Testbench | every run passes | 12 of 12 runs pass on the RTL, the synthesized and the final netlist |
| Coverage and mutants | as release 2.0; mutants at least 85% and 70% | 99.7% of lines, 98.8% of branches; mutants 96.7% and 75% (29 of 30, 15 of 20) |
| Cells | about 31,000 planned; 40,472 logic cells at 16 offset lanes, the lowest setting (specification, section 12) | 36,270 logic cells as sign-off counts them in the synthesis netlist; 51,428 placed cells; 2,141 spare cells in the layout (1,501 gates, 85 flops, 555 ties) |
| Bench time | under 30 s for the twelve runs on an idle machine (release 2.0) | **missed**: 37.1 to 39.8 s in three timings on an idle machine, one run after another (release 3.0: 37.7 s on the same machine); verification notes, section 1 |

## Release 3.1

Release 3.1 is the release 3.0 block with the P2 numbering mended (design
review F18), laid out in run R13 and signed off in run R14. It is commit
6664c35. A clean checkout of it was built with `make signoff`, which gave
`SIGNOFF PASS psync: 32 passed` and `SIGNOFF PASS psync-metal: 31 passed`,
with every project check passing on both layouts and both final DEFs equal
to run R13's. `signoff run signoff/psync.toml --release` on the same build
gave `SIGNOFF PASS psync: 32 passed` under the release bars, with nothing
open. The kit's extra DRC rules ran clean on the same layout
in a separate run (run record R13, section 7).

What changed against release 3.0:

- P2 numbering. Every symbol with a P2 code that begins while a decode
  result is held now takes the next l, also a 1K to 4K symbol with the
  extended bit, which is malformed, and a symbol past its own size's
  N<sub>P2</sub>. Release 3.0 skipped both, so the next symbol used the
  wrong PN bit and its estimates came out negated. A 1K to 4K symbol with
  the extended bit also sets `p2_dropped` when no result is held or its l
  is past N<sub>P2</sub> (specification 6.5). A chip that never sends these
  symbols sees no difference.
- Testbench runs. The new generated case `p2_numbering` is one of the
  twelve bench runs and fails on release 3.0. The `ring` run expects
  `car_error` and `p2_dropped` (status 0005) for a 1K P2 symbol with the
  extended bit while no decode result is held, and fails on release 3.0's
  front end at that symbol. The workload under stalls and `p2_numbering`
  under stalls run as an extra bench of the sign-off configuration.
- Documents. Six port figures and rules that release 3.0 showed but the
  documents did not state, or stated wrongly, are now given: the sample
  pause of 54 cycles after a detection, the decode time at `p1_stb`, the
  two ring edges after a ring reset, `req_ready` after a timeout, which P2
  symbols a detection drops in terms of `p1_stb`, and the store timeout
  figure, stated once in the interface.
- Layout. Laid out again with release 3.0's flow, outline and pins. Two
  faults of the clock tree stage that the rehearsal's base showed were
  mended without a change to the block's layout (run record R13, section
  3). Func setup +1.169 ns, hold +0.138 ns, power 16.53 mW.

The chip team takes the following from `make handoff`, in `build/handoff/`:

| View | Release 3.1 |
|---|---|
| GDS, netlist, SPEF | `psync.gds`, `psync.v`, `psync.spef`, new base and metal layers |
| Liberty, slow and fast | `psync_slow.lib`, `psync_fast.lib`, new; copies in `release/` |
| SDC of each mode | `psync_func.sdc`, `psync_shift.sdc`, `psync_capture.sdc`, unchanged constraints |
| LEF | `psync.lef` in `release/`: outline, pins, pin layers and obstructions equal to release 3.0's; only the antenna gate and diffusion areas of 216 pins differ, as listed in `release/psync_lef_differences.tsv` |
| Spare list | `psync_spares.tsv`, new places, 79 groups; copy in `release/` |

Open: the twelve bench runs take 37 to 40 s on an idle machine, against a
target of under 30 s (release 3.0: 37.7 s on the same machine). The
release 3.0 items stand as well: sign-off's SRAM power count is low by the
independence of its pin states, unit-level clock gates worth about 1.5 mW
are left for the derivative, and what this block's sign-off does not check
is listed for the chip in the integration notes, section 8. Run record
R14, section 5, lists the rest.

## Earlier releases

Releases 1.0 (commit 5d6327b, run R08), 1.1 (commit 66ea3ed, ECO 1 for
finding F13, run R09), 1.2 (commit 873a1e5, ECO 2 for finding F14, run
R10), 2.0 (commit 5d11089, run R11) and 3.0 (commit 09c68d2, run R12) are
rebuilt from their own commits with `make rebuild-v1.0`, `rebuild-v1.1`,
`rebuild-v1.2`, `rebuild-v2.0` or `rebuild-v3.0`. The target clones the release commit into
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
| `make rebuild-v2.0` | release 2.0 and its metal rehearsal (`make final eco-metal`) | `make signoff`: `psync`, `psync-metal` and their checks |
| `make rebuild-v3.0` | release 3.0 and its metal rehearsal (`make final eco-metal`) | `make signoff`: `psync`, `psync-metal` and their checks |

Release 2.0's own `signoff` target writes the metal run's log under
`build/signoff` before anything has made that folder, so from a clean tree
that sign-off never started (fixed in 3.0 by making the folder first), and
the `eco-metal` target of 2.0 and 3.0, run after `final` alone, writes into
`build/metal` before its scratch base makes that folder (fixed in 3.1).
`make rebuild-v2.0` and `rebuild-v3.0` make these folders in the release
tree before they call the release's targets, and leave the release's files
as they are.

In a development run from this repository's head, `make rebuild-v1.2`
took 71 minutes: its three final DEFs were equal to those of the release
runs, and sign-off gave `SIGNOFF PASS psync-eco2: 32 passed; not
applicable: lock, levels`, with every check of the project passing. The
same target run again in the clean checkout of release 2.0 took 101
minutes beside the release run, with the same DEFs and verdict (run record
R11, section 8). In the release run of 3.0, `make rebuild-v2.0` in the
clean checkout of release 3.0 took 79 minutes beside the other runs, with
both DEFs equal to R11's, `SIGNOFF PASS psync: 31 passed` and `SIGNOFF
PASS psync-metal: 30 passed` (run record R12, section 10). Beside the
release run of 3.1, `make rebuild-v3.0` in the development tree rebuilt
release 3.0 with both final DEFs equal to R12's, `SIGNOFF PASS psync: 31
passed` and `SIGNOFF PASS psync-metal: 30 passed`, and every check of the
project passing (run record R13, section 7). Sign-off's lock
check looks for the locked limits beside the project's root, so in a folder
under `build/` it finds none and reports itself as not applicable; the
limits file of each release commit is equal to the locked one.

### Release 3.0

Release 3.0 is commit 09c68d2 (run record R12). A clean checkout of it
was built with `make signoff`, which gave SIGNOFF PASS for the block
(`psync`) and for the metal-only rehearsal (`psync-metal`), with every
project check passing, and was judged with
`signoff run signoff/psync.toml --release`: SIGNOFF PASS with nothing
open. The kit's extra DRC rules ran clean on the same GDS in a separate
run, and `make rebuild-v2.0` in the same checkout rebuilt release 2.0 with
both final DEFs equal to R11's and SIGNOFF PASS for its block and
rehearsal. Two earlier release builds found faults of
the targets (the rebuild of 2.0, the request rate bench and the clock
step of the rehearsal's base), which were fixed before the release commit
without a change to the block's layout. Run record R12 gives the analysis
that chose the changes, the power of each step, the figures and the
release run (section 10).

What changed against release 2.0:

- Clock gates. 81 latch-based gates with test enable (74 new) clock 5,762
  of the 6,247 logic flops, each on its register group's own load condition
  (specification, section 11.4). A unit whose work is done stops: the
  interpolator and front end during P1, the detector and decoder during P2,
  the derotator between samples. Registers that loaded at every edge but
  were read only after a qualifier, such as the carrier port's beat
  register, now load with the qualifier. The SRAM wrappers hold the write
  enable low while a macro is off.
- Power. The workload takes 16.55 mW by sign-off's count (release 2.0:
  44.79 mW): sequential 5.86 mW (25.14), clock 4.64 mW (9.72), SRAMs 2.93 mW
  (6.47), combinational 3.12 mW (3.46). Sign-off counts an SRAM's accesses
  from its pins taken one at a time, which gives too few; counted by access
  the SRAMs spend 9.7 mW (9.9 in 2.0), and the block 23.3 mW against 48.3
  mW. The workload holds 5,048 samples, one P1 detection and decode, one
  32K P2 symbol of 6,961 beats and 109 requests in 59,922 cycles, so most
  units are idle most of the time; a chip that streams symbols and requests
  without a break will see more (integration notes, section 6.3).
- Timing. The gates deepen the clock tree: the mean clock arrival at the
  registers is 1.984 ns at the slow corner (1.649 ns in 2.0) and 0.877 ns
  at the fast corner (0.733 ns), which the chip's tree must balance
  against. Func setup is +1.049 ns.
- Reset pins in scan. The tester holds both reset pins high through shift
  and capture and moves them only while both clocks stand still, 10 ns or
  more from any clock edge; removal is now timed in shift and capture
  (specification, section 11.3; integration notes, section 5).
- Request rate. Back-to-back requests of N beats are taken every max(N, 3)
  cycles, now stated and measured (design review F17).
- Metal-only ECO stage. Rehearsed again on 3.0 with the same two faults:
  77 spares used, 173 nets with changed pins, no cell added, removed, moved
  or resized, SIGNOFF PASS of its own configuration.

The chip team takes the following from `make handoff`, in `build/handoff/`:

| View | Release 3.0 |
|---|---|
| GDS, netlist, SPEF | `psync.gds`, `psync.v`, `psync.spef`, new base and metal layers |
| Liberty, slow and fast | `psync_slow.lib`, `psync_fast.lib`, new (later clock arrival); copies in `release/` |
| SDC of each mode | `psync_func.sdc`, `psync_shift.sdc`, `psync_capture.sdc`; the reset pins are timed in shift and capture |
| LEF | `psync.lef` in `release/`: outline, pins, pin layers and obstructions equal to release 2.0's; only the antenna gate and diffusion areas of 268 pins differ, as listed in `release/psync_lef_differences.tsv` |
| Spare list | `psync_spares.tsv`, new places; copy in `release/` |

Open: no sign-off item. The twelve bench runs take 34.5 s in the release
build with the rehearsal's sign-off beside them, against 27.1 s for release
2.0 and the 30 s target: the gated clocks cost the simulator about a fifth,
and the locked testbench cannot be changed to win it back. Three of the five
surviving mutants of the control draw are new with the gates. Two of them
cannot change an output, as read through to the outputs, and the third, a
stuck bit in the match count of an S2 pattern that no top-level case sends,
is caught by a new unit bench of the P1 decoder in CI (verification notes,
section 3); sign-off's own draw still counts all five. Sign-off's SRAM
power is low by the independence of its pin states, as above. What this
block's sign-off does not check (crosstalk, electromigration, dynamic IR
drop, metal density, the inside of the SRAMs, antennas across the block's
edge, the trunk's double spacing) is listed for the chip in the integration
notes, section 8. Unit-level clock gates above the group gates, worth about
1.5 mW at the workload, are left for the low-power derivative (run record
R12, section 2.1). Run record R12, section 11, lists the rest.

### Release 2.0

Release 2.0 is commit 5d11089 (run record R11). A clean checkout of it
was built with `make signoff`, which gave SIGNOFF PASS for the block
(`psync`, 32 checks) and for the metal-only rehearsal
(`psync-metal`), with every project check passing, and was judged with
`signoff run signoff/psync.toml --release`: SIGNOFF PASS with nothing open.
The kit's extra DRC rules ran clean on the same GDS in a separate run.
Note: release 2.0's `make signoff` starts the metal-only sign-off with its
log in `build/signoff/` without making that folder first. In the release
run of R11 the folder existed by then; in a later clean checkout of
d273568 it did not, so that sign-off never started, its status file was
missing and the target failed, while `make metal-signoff` then passed.
Release 3.0 makes the folder first and counts a missing status as a
failure, and `make rebuild-v2.0` makes the folder in the release tree
(with `build/metal`, as above).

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
| `make ci` | the model's tests; the request rate and P1 pattern benches with their self-tests; sign-off of the RTL, testbench, coverage and mutants; the flow through placement with its constraint, macro, supply, floorplan and per-mode timing checks; equivalence of the placed netlist; `signoff run --early` on the placed DEF |
| `make place` | synthesis, floorplan, spare cells, reset trees and placement (`build/flow/def/3_place.def`) |
| `make final` | clock tree, routing, the repair stage on the detailed routes (`make eco`), fill and GDS (`build/flow/gds/psync.gds`); every mode is timed after placement, the clock tree and routing |
| `make handoff` | hand-off views of the final layout in `build/handoff/` |
| `make release-views` | copies the LEF, both Liberty models and the spare list into `release/` |
| `make eco-metal` | the metal-only rehearsal: scratch base with the F13 and F14 faults (`build/metal/base`), fixed on spare cells in metal alone (`build/metal/gds/psync.gds`) |
| `make signoff` | everything from a clean checkout to GDS, the hand-off views and the rehearsal, then `signoff run` of `signoff/psync.toml` and `signoff/psync_metal.toml` side by side and the project's own checks on both layouts |
| `make rebuild-v1.0`, `rebuild-v1.1`, `rebuild-v1.2`, `rebuild-v2.0`, `rebuild-v3.0` | an earlier release from its own commit, in `build/releases/` |
| `make power-analysis` | after a sign-off run: register groups with their load share and holding power, every clock gate with its enable and duty, the SRAMs' power by access count, and the clock tree by level, gate and unit |
| `make timing`, `make record-paths` | setup and hold of every stage at both corners; the worst setup, hold, recovery and removal paths of a sign-off run |
| `make check-floorplan`, `check-flow`, `check-scan`, `check-xprop`, `check-clock`, `check-views`, `check-reset-tree`, `check-spares`, `check-request-rate`, `check-p1-patterns` | the project's own checks, each with a `-selftest` target that shows it failing on a bad input |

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
| `tb/`, `tests/cases/` | testbench and the model's generated vectors; unit benches of the request rate and the P1 decoder's patterns (vectors in `tests/p1_patterns/`) |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing |
| `scripts/` | the project's own checks and layout helpers |
| `signoff/` | sign-off configuration and locked limits |
| `release/` | the hand-off LEF, Liberty models and spare list, rebuilt and compared in every sign-off run |
| `tests/faults/` | the faults that every sign-off run plants |
| `eco/` | the metal-only ECO stage and its rehearsal |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | everything that names the team's tools |
