# =============================================================================
# psync.toml : sign-off configuration of the psync macro
# =============================================================================

include = "signoff/psync.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/synth/psync.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/gds/psync.gds"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Netlist exceptions
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]"]
reason = "request bits 31 to 28 are reserved and ignored, as the interface specification states in section 2.2"

# The views give the read data load limit as 6.4e-14 in a library of 1 pF
# units, which reads as zero.
[[timing.macro_pin]]
name   = ["*.u_macro/A_DOUT*"]
reason = "the SRAM views' read data load limit reads as zero pF, so the SDC holds these pins to the kit's own figure of 0.064 pF"

# -----------------------------------------------------------------------------
# Modes (the SDC reads SIGNOFF_MODE)
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psync.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psync.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/psync.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# test modes first: scan_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_n", "ring_rst_n"]
reason = "in scan_mode the reset pins drive the flops directly, so the tester controls them"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released by the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
reason = "ring reset pin, asserted asynchronously and released by the two-flop ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_ring_reset_sync.stage2_q", "u_ring.config_req", "u_ring.config_ack",
          "u_ring.status_req", "u_ring.status_ack"]
reason = "ring reset state and the four-phase request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.config_word", "u_ring.status_data"]
reason = "configuration and status words, held from the request until the acknowledge and loaded on the synchronized request"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The kit's extra rules take 80 minutes on this die and are left out of a
# release run above 10,000 cells; they ran clean apart on the layouts of R03,
# R06 and R07, whose GDS the release repeats.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Testbench runs beyond the twelve of the design file
# -----------------------------------------------------------------------------

# The bench takes twelve runs, so the workload under stalls and the P2
# numbering case under stalls run here, for coverage and mutants.
[[extra_bench]]
top       = "psync_tb"
files     = ["tb/psync_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=stalls +seed=1", "+test=p2_numbering +stall=1 +seed=6"]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Review cases R12 to R17 and finding F5, each of which fails the review run
[[fault]]
name  = "release_hold_one_cycle"
patch = "tests/faults/release_hold_one_cycle.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "last_pair_reversed"
patch = "tests/faults/last_pair_reversed.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "timeout_waits_for_reads"
patch = "tests/faults/timeout_waits_for_reads.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "stale_tag_ignored"
patch = "tests/faults/stale_tag_ignored.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "crossing_word_reset"
patch = "tests/faults/crossing_word_reset.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "symbol_state_kept"
patch = "tests/faults/symbol_state_kept.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "chain_reset_cleared"
patch = "tests/faults/chain_reset_cleared.patch"
fails = "bench:run/test=review"

# The release 1.0 ring handshake (finding F13), which the ring reset sweep
# must catch
[[fault]]
name  = "status_handshake_1p0"
patch = "tests/faults/status_handshake_1p0.patch"
fails = "bench:run/test=ring_reset"

# The release 1.1 decoder, and a front end that sees the decode result a
# cycle late (finding F14), which the first beat test must catch
[[fault]]
name  = "p2_ready_1p1"
patch = "tests/faults/p2_ready_1p1.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "p2_ready_late"
patch = "tests/faults/p2_ready_late.patch"
fails = "bench:run/test=review"

# The release 1.2 CORDIC, which turns a zero correlation vector (finding
# F16)
[[fault]]
name  = "zero_vector_turns"
patch = "tests/faults/zero_vector_turns.patch"
fails = "bench:run/test=ring"

# The release 3.0 front end, which numbers a P2 symbol only when it admits
# it, which the P2 numbering test must catch
[[fault]]
name  = "p2_numbering_3p0"
patch = "tests/faults/p2_numbering_3p0.patch"
fails = "bench:run/test=p2_numbering"

# A clock gate that opens one stage early, which the workload must catch
[[fault]]
name  = "pair_gate_early"
patch = "tests/faults/pair_gate_early.patch"
fails = "bench:run/test=workload"

# The project's own checks, each on one damaged input
[[fault]]
name    = "ring_status_unreset"
patch   = "tests/faults/ring_status_unreset.patch"
command = "make check-xprop"
says    = "control outputs unknown after reset"

# The stage files are marked old (-o), so that make reads them as they are
# and never reruns the flow in the copy after a patched setting.
[[fault]]
name    = "routing_above_metal5"
patch   = "tests/faults/routing_above_metal5.patch"
command = "make -o build/flow/def/2_floorplan.def -o build/flow/def/3_place.def check-floorplan"
says    = "FAIL  routing layers"
needs   = ["build/flow/def/2_floorplan.def", "build/flow/def/3_place.def"]

[[fault]]
name    = "ring_output_unconstrained"
patch   = "tests/faults/ring_output_unconstrained.patch"
command = "make -o build/flow/def/3_place.def check-flow"
says    = "FAIL  constrained func"
needs   = ["build/flow/def/3_place.def", "build/flow/results/ihp-sg13g2/psync/base/3_place.odb"]

[[fault]]
name    = "scan_chain_cut"
build   = "EDIT_ODB=build/flow/results/ihp-sg13g2/psync/base/6_final.odb sh tests/faults/edit_layout.sh tests/faults/scan_cut.tcl"
command = "make check-scan"
says    = "FAIL  chain 3"
needs   = ["build/flow/results/ihp-sg13g2/psync/base/6_final.odb"]

[[fault]]
name    = "sram_clock_on_root"
build   = "EDIT_ODB=build/flow/results/ihp-sg13g2/psync/base/6_final.odb sh tests/faults/edit_layout.sh tests/faults/clock_sram_root.tcl"
command = "make check-clock"
says    = "FAIL  SRAM lead"
needs   = ["build/flow/results/ihp-sg13g2/psync/base/6_final.odb",
           "build/flow/results/ihp-sg13g2/psync/base/6_final.spef"]

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make signoff writes the views from the final layout before the run, and the
# copies in release/ must equal them.
[[rebuilt]]
committed = "release/psync.lef"
built     = "build/handoff/psync.lef"

[[rebuilt]]
committed = "release/psync_slow.lib"
built     = "build/handoff/psync_slow.lib"

[[rebuilt]]
committed = "release/psync_fast.lib"
built     = "build/handoff/psync_fast.lib"

[[rebuilt]]
committed = "release/psync_spares.tsv"
built     = "build/handoff/psync_spares.tsv"
