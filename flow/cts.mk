# Clock tree and the repair behind it

# Liberty's fanout limit of 8 binds the tree too. The tree builder trades skew for slack
# unless -max_skew bounds it. At 0.35 ns the registers behind the lanes' clock gates were
# clocked up to 0.38 ns after the engine's, which their result paths into the engine could not
# spare; 0.12 ns keeps the gated branches level with the rest.
# Inverters above the leaves switch in about half the time of a buffer pair, and repeaters
# 500 um apart keep the way from the southwest corner short: on the placed block the tree came
# to 1.78 ns at the slow corner against 2.71 ns with the builder's own picks and 200 um.
# It builds without rules, because repair behind a ruled tree has stopped on ODB-0445;
# flow/clock_tree.tcl rules the trunk once repair is done.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 500 -root_buf sg13g2_buf_16 -tree_buf sg13g2_inv_16 \
  -max_skew 0.12 -apply_ndr none

# Port budgets follow the tree, so the SDC is read again behind it before setup and hold repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl

# Hold into the SRAMs needed a margin of 0.1 ns at sign-off
export HOLD_SLACK_MARGIN = 0.1
