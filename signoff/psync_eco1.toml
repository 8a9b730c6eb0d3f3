# =============================================================================
# psync_eco1.toml : sign-off configuration of ECO 1
# =============================================================================

include = "signoff/psync.limits.toml"
name    = "psync-eco1"
design  = "eco/psync_eco1.json"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

# The netlist of the patched RTL, against which equivalence proves the
# patched layout
[files]
synth = "build/eco1/synth/psync.v"
def   = "build/eco1/flow/results/ihp-sg13g2/psync/base/6_final.def"
gds   = "build/eco1/gds/psync.gds"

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
# release run above 10,000 cells; they ran clean apart on the layouts of R03,
# R06 and R07, whose GDS the release repeats.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Frozen release 1.0 layout
# -----------------------------------------------------------------------------

# The ECO adds the ring's status reset synchronizer, its scan bypass, the
# gate that joins it to the ring reset and the tie of its first stage, and
# moves or removes no cell of release 1.0. The synchronizer's two flops are
# new clock sinks on the status logic's ring_clk leaf.
[frozen]
start  = "build/flow/def/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.u_status_reset_sync.*"]
reason = "the ring-side core reset synchronizer of the status handshake, which ECO 1 adds, clocks two new flops from the status logic's ring_clk leaf"

# Seven cells: the synchronizer's two flops, its bypass mux, the gate that
# joins the two resets and the first stage's tie, and one buffer each where
# the patch takes rst_n and scan_mode from a net whose driver stands far from
# the ring, so that the long wire does not slow that net's other loads.
# Fifteen nets: the thirteen whose pins the patch changes, as its change log
# lists them, and neighbours that the router moved.
[[goal]]
figure = "cells_added"
max    = 7

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 15

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The release 1.0 handshake, which the reset sweep must catch
[[fault]]
name  = "status_handshake_1p0"
patch = "tests/faults/status_handshake_1p0.patch"
fails = "bench:run/test=ring_reset"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make eco1-signoff writes the views from the patched layout before the run.
# The abstract must stay release 1.0's, and the timing models are those of
# release 1.1.
[[rebuilt]]
committed = "release/psync.lef"
built     = "build/eco1/handoff/psync.lef"

[[rebuilt]]
committed = "release/eco1/psync_slow.lib"
built     = "build/eco1/handoff/psync_slow.lib"

[[rebuilt]]
committed = "release/eco1/psync_fast.lib"
built     = "build/eco1/handoff/psync_fast.lib"
