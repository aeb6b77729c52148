# ----------------------------------------------------------------------------
# config.mk : calibration engine of revision D3
# ----------------------------------------------------------------------------

# The base's outline, macros, pins and grid
include $(GDE_ROOT)/flow/gde_cal/config.mk

# built 20 ps under the 870 ps sign-off period
export GDE_DFE_PERIOD_PS = 850

# ============================================================================
# Clock tree
# ============================================================================

# Revision D2's tree settings. With the base's aim of 315 ps and BUFx4
# root pads its routed tree had 37 to 41 ps of skew and reached 331 ps. Held
# to 30 ps of skew the tree is shallower, and BUFx2 pads, about 18 ps a
# step, with an aim of 320 ps centre it in the 270 to 330 ps window.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_skew 30
export GDE_CLOCK_TARGET_PS = 320
export GDE_CLOCK_PAD_CELL  = BUFx2_ASAP7_75t_L
