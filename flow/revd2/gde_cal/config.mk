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

# Built at 850 ps, the tree's routed skew came out at 37 to 41 ps and its
# sinks at 293.7 to 331.1 ps with the base's aim of 315 ps and BUFx4 root
# pads, and a spare flip-flop on the latest leaf then reached 330 ps. The
# tree is held to 30 ps of skew, and pads of BUFx2, about 18 ps a step, with
# an aim 10 ps lower centre the routed sinks.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_skew 30
export GDE_CLOCK_TARGET_PS = 305
export GDE_CLOCK_PAD_CELL  = BUFx2_ASAP7_75t_L
