# =============================================================================
# psync_metal.toml : sign-off configuration of the metal-only ECO rehearsal
# =============================================================================

include = "signoff/psync.limits.toml"
name    = "psync-metal"
design  = "design.json"

# The rehearsal's folder and the main flow's build folder, which holds the
# synthesis of the release RTL
[vars]
metal = "build/metal"
fixed = "build/flow"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

# Equivalence proves the repaired scratch layout against the release RTL's
# synthesis.
[files]
synth = "$fixed/synth/psync.v"
def   = "$metal/base/results/ihp-sg13g2/psync/metal/6_final.def"
gds   = "$metal/gds/psync.gds"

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

# The kit's extra rules take 80 minutes on this die and are left out above
# 10,000 cells; the change adds no cell to the scratch base.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Frozen scratch base
# -----------------------------------------------------------------------------

# Spare cells take the new logic, so the base layers stay as they are: the
# same cells in the same places, fill included. The change is wired on the
# signal layers, Metal1 to Metal5 and Via1 to Via4, and the layers above
# them, which carry the block's grid, are held as well. The spare flops
# that the change takes are clock sinks from the start, so the clock tree
# needs no exception.
[frozen]
start  = "$metal/base/def/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Every net whose pins the change moves, as the change log lists them (the
# new nets between spares, the nets that gain or lose a load, tie nets of
# the spares taken included). The release 3.1 netlist gives both fixes 10
# spares and 29 nets; release 3.0's, whose decoder flag had a cone of 69
# cells, took 77 spares and 175 nets.
[[goal]]
figure = "nets_rerouted"
max    = 29
