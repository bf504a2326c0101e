# Clock tree and the repair behind it

# Liberty's fanout limit of 8 binds the tree too. The skew bound of 0.12 ns keeps the branches
# behind the lanes' clock gates level with the rest (tools/flow.mk).
# Inverters above the leaves switch in about half the time of a buffer pair, and repeaters
# 500 um apart keep the way from the southwest corner short: on the placed block the tree came
# to 1.78 ns at the slow corner against 2.71 ns with the builder's own picks and 200 um.
# It builds without rules, because repair behind a ruled tree has stopped on ODB-0445;
# flow/clock_tree.tcl rules the trunk once repair is done.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 500 -root_buf sg13g2_buf_16 -tree_buf sg13g2_inv_16 \
  -apply_ndr none $(CTS_TOOL_ARGS)

# Port budgets follow the tree, so the SDC is read again behind it before setup and hold repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl

# Hold into the SRAMs needed a margin of 0.1 ns at sign-off
export HOLD_SLACK_MARGIN = 0.1
