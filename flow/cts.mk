#==============================================================================
# cts.mk  clock tree and timing repair settings
#==============================================================================

# The SDC is sourced again behind the tree, where SDC_FILE is no longer set.
export PSYNC_FLOW_SDC = $(PSYNC_ROOT)/constraints/psync_flow.sdc

# The kit's fanout limit of 8 holds on clock nets as well. The trunk and its
# first branches carry their own routing rule (cts_trunk.tcl), and the nets
# below them none, because every clock net above the leaves is held to Metal4
# and Metal5, where extra spacing crowds channel A. Trees built on listed nets
# are free to mix in inverters, which took about 60 % more clock cell area
# here, so the buffers are named. Options that only the layout tool knows
# come from its make include.
CLOCK_BUFFERS   = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets \
                  -apply_ndr none -buf_list "$(CLOCK_BUFFERS)" $(PNR_CTS_OPTIONS)

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold into the SRAMs is long at both corners and needs this much in hand.
export HOLD_SLACK_MARGIN = 0.10
