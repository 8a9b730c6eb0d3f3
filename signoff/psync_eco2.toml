# =============================================================================
# psync_eco2.toml : sign-off configuration of ECO 2
# =============================================================================

include = "signoff/psync.limits.toml"
name    = "psync-eco2"
design  = "eco/psync_eco2.json"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

# The netlist of the twice-patched RTL, against which equivalence proves the
# patched layout
[files]
synth = "build/eco2/synth/psync.v"
def   = "build/eco2/flow/results/ihp-sg13g2/psync/base/6_final.def"
gds   = "build/eco2/gds/psync.gds"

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
reason = "core reset pin, asserted asynchronously and released by the two-flop core reset synchronizer, and by a ring_clk synchronizer for the ring's side of the status handshake"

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
# release run above 10,000 cells; they ran clean apart on the GDS of ECO 2
# (run R10), as on those of R03, R06, R07 and ECO 1 before it.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Frozen release 1.1 layout
# -----------------------------------------------------------------------------

# The ECO gives the decoder's buffer_free register a new input cone, built
# beside it, and removes the one gate of the old cone. No other cell of
# release 1.1 moves or goes, and the clock tree gets no new sink.
[frozen]
start  = "build/eco1/flow/results/ihp-sg13g2/psync/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_73844_"]
reason = "the gate that gave the decoder's buffer_free register its input in release 1.1, which the ECO replaces and which fed nothing else"

# Five cells: the new cone of buffer_free less the two inverters of state
# bits that the layout has already. One cell removed: the old cone's gate.
# Sixteen nets: the thirteen whose pins the patch changes, as its change log
# lists them, and neighbours that the router moved.
[[goal]]
figure = "cells_added"
max    = 5

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The release 1.1 decoder, which shows the spectrum buffer free with its
# result, and a P2 front end that sees the result a cycle late: the first
# beat test must catch both
[[fault]]
name  = "p2_ready_1p1"
patch = "tests/faults/p2_ready_1p1.patch"
fails = "bench:run/test=review"

[[fault]]
name  = "p2_ready_late"
patch = "tests/faults/p2_ready_late.patch"
fails = "bench:run/test=review"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make eco2-signoff writes the views from the patched layout before the run.
# The abstract must stay release 1.0's, and the timing models are those of
# release 1.2.
[[rebuilt]]
committed = "release/psync.lef"
built     = "build/eco2/handoff/psync.lef"

[[rebuilt]]
committed = "release/eco2/psync_slow.lib"
built     = "build/eco2/handoff/psync_slow.lib"

[[rebuilt]]
committed = "release/eco2/psync_fast.lib"
built     = "build/eco2/handoff/psync_fast.lib"
