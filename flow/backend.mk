# Settings from the clock tree on. The stages before read config.mk alone,
# so a change here starts the flow again at the tree.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
LOCAL_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# The core clock's top level is built by script (clock_top.tcl); the tree
# builder builds only the local trees below its taps and gates, and the two
# other clocks' trees. Leaf clusters of up to 30 sinks within 60 um keep
# each tap's tree to two levels; the builder's own clusters of about eight
# sinks gave three or four. Obstruction awareness is off: with it, branch
# points that fall on the ring macros are moved off them into the wrong
# channel. The builder's clock net repair is off: it took a top-level
# branch for a long wire, tried to buffer it and stopped on the branch
# buffer's dont_touch (RSZ-3006).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -no_obstruction_aware -apply_ndr none -buf_list {$(LOCAL_BUF_LIST)}

# Timing repair after the tree runs in clock_repair.tcl, on the balanced
# tree and its global route.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# ROUTING
# Global route repairs slew, capacitance and timing again on routed
# parasitics. Without it the first full pass left 2,465 slew and 9
# capacitance misses at the slow corner.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(KIENSA_FLOW)/clock_wires.tcl

# FINAL
# The register files and the PLL stand-in have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*|kiensa_pll
