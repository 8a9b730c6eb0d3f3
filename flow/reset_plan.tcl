#==============================================================================
# reset_plan.tcl  levels, fanouts and buffers of the reset trees
#==============================================================================

# Fanouts and buffers run from the root down to the leaves that drive the
# flops. Delay is the most that the farthest pin may see at the slow corner,
# from the bypass output, or on a trunk from the reset pin. Spacing bounds
# every hop of a trunk, from a driver to the farthest load of its net. A gap
# of at least the cluster gap (twice the SRAM keep-out) between neighbouring
# loads separates two clusters of flops.
#
# The core tree splits in two at its four upper levels, because a net with
# more branches across a quarter of the core needs more wire than the
# constraints' 0.3 pF allows.
set ::reset_plan [dict create \
    trees {core ring} \
    bypass sg13g2_mux2_2 \
    cluster_gap 40.0 \
    core  [dict create \
        synchronizer u_core_reset_sync \
        fanouts      {2 2 2 2 4 8 8} \
        cells        {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} \
        delay        2.5] \
    ring  [dict create \
        synchronizer u_ring.u_ring_reset_sync \
        fanouts      {2 8 8} \
        cells        {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2} \
        delay        1.0] \
    trunk [dict create \
        ports        {rst_n ring_rst_n} \
        cell         sg13g2_buf_8 \
        spacing      500.0 \
        delay        1.5]]
