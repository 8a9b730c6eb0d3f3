# Puckerbrush-PSYNC

Puckerbrush-PSYNC is the DVB-T2 P1/P2 preamble synchronizer and MISO channel
estimator of a terrestrial TV demodulator, built as one flat hard macro,
`psync`, in IHP SG13G2 at 103 MHz. It derotates the tuner's samples, detects
and decodes the P1 symbol, turns the P2 pilots into both transmitters' channel
responses in five pair SRAMs, and answers the equalizer's requests with
interpolated estimates, four carriers per clock.

![Routed layout](runs/routed.png)

**Status: SIGNOFF PASS** on run R06 (commit 876af8a, 29 checks passed), with
the project's own checks passing on the same layout. R06 has the RTL with P2
symbol tags, changed after the freeze for two review findings, and the
planned `core_clk` trunk. The kit's extra DRC rules run outside the main
sign-off; they ran clean once on R06's GDS (run record R06, section 4).

## Targets and results

The table gives each target of the specification against its measured
result in run R06, which built and judged commit 876af8a; `runs/` has the
records of every run. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates, hold at every corner, all from the sign-off command's own
extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, func | 103 MHz (9.708 ns), 0.3 ns uncertainty | +0.430 ns | R06 |
| Hold, every mode and corner | 50 ps uncertainty | +0.045 ns (fast corner) | R06 |
| Scan shift and capture | 25 MHz on both clocks | +4.253 ns setup, +0.045 ns hold | R06 |
| Port budgets | limits file, by interface | met (sign-off `sdc`, `constrained`, port skew 0.088 ns) | R06 |
| Clock insertion delay | at most 2.7 ns | 1.771 ns (sign-off mean 1.678 ns) | R06, `make check-clock` |
| Clock skew | at most 0.6 ns | 0.213 ns (sign-off); 0.388 ns with the SRAM pins' intended lead | R06, `make check-clock` |
| Request to first estimate beat | at most 10 cycles | 10 cycles | bench `workload`, R06 |
| 32K P2 symbol | 6,961 cycles | 6,961 cycles | bench `workload`, R06 |
| P1 decode (recorded) | about 9,500 cycles at 16 lanes | 8,819 cycles | bench `workload`, R06 |
| Aspect | about 1.25:1, wider than tall | 1.250:1 | R06 |
| Starting utilization | 46% | 46.6% at the floorplan | R02, R04 |
| Pin sides, clock corner | by interface; `core_clk` southwest | as specified | `make check-floorplan`, R06 |
| Signal layers | Metal1 to Metal5; TopMetal2 left free | as specified | R06 |
| Static IR drop | at most 3% per rail | 0.071% | R06 |
| DRC and LVS | clean | 0 markers (main rules, and the extra rules in a separate run); LVS clean | R06 |
| Cell count | about 31,000 | 40,549 logic cells | R06, see below |

**Open:** the design holds about 30% more cells than the plan's 31,000, with
`OFFSET_LANES` at 16, the lowest setting (specification, section 12). The
kit's extra DRC rules (77 minutes) are left out of the main run, as at a
release, and were run apart on R06's GDS with no marker; a new layout needs
that run again. The fast-corner hold margin is thin (0.045 ns).
The hand-off Liberty models leave out the `set_max_delay` crossings between
the clocks, so they may be tighter than the block.

The RTL was frozen at commit 8d7da38 (specification, section 13.3) and changed
once since, for review findings R14 and R15 (commit 0219bde). The outline is
unchanged: die 2,627.52 x 2,109.24 um (5,542,070 um2), core 2,607.36 x
2,086.56 um (5,440,413 um2).

## Building

The test command is `.ci/run`, which runs `make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | sign-off of the RTL, testbench, coverage and mutants; the flow through placement with its constraint, macro, supply and floorplan checks; equivalence of the placed netlist; `signoff run --early` on the placed DEF |
| `make place` | synthesis, floorplan and placement (`build/flow/def/3_place.def`) |
| `make final` | clock tree, routing, fill and GDS (`build/flow/gds/psync.gds`) |
| `make handoff` | hand-off views of the final layout in `build/handoff/`: LEF, netlist, SDC, Liberty at the slow and fast corners, SPEF |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/psync.toml` and the project's own checks |
| `make check-floorplan`, `check-flow`, `check-scan`, `check-xprop`, `check-clock` | the project's own checks, each with a `-selftest` target that shows it failing on a bad input |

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
| `doc/` | specification, interface, design review table, verification notes |
| `rtl/` | SystemVerilog, one module per file; `psync_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact NumPy model, the standard's figures, the vector generator |
| `tb/`, `tests/cases/` | testbench and the model's generated vectors |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, routing |
| `scripts/` | the project's own checks and layout helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | everything that names the team's tools |
