# ----------------------------------------------------------------------------
# config.mk : calibration engine of revision D2
# ----------------------------------------------------------------------------

# The base's outline, macros, pins and grid
include $(GDE_ROOT)/flow/gde_cal/config.mk

# built 20 ps under the 870 ps sign-off period
export GDE_DFE_PERIOD_PS = 850

# ============================================================================
# Clock tree
# ============================================================================

# Built at 850 ps with the base's aim of 315 ps and BUFx4 root pads, the
# routed tree came out with 37 to 41 ps of skew, sinks at 293.7 to 331.1 ps,
# and a spare flip-flop on the latest leaf then reached 330 ps. Held to 30 ps
# of skew, the tree is shallower: an aim of 305 ps put the routed sinks at
# 263.0 to 295.8 ps. BUFx2 pads, about 18 ps a step, and an aim of 320 ps
# centre them.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_skew 30
export GDE_CLOCK_TARGET_PS = 320
export GDE_CLOCK_PAD_CELL  = BUFx2_ASAP7_75t_L
