# ----------------------------------------------------------------------------
# config.mk : top level of revision D3
# ----------------------------------------------------------------------------

# The base's outline, partitions, pins and grid. GDE_OUT is the revision's
# folder, which holds revision D's slice and D3's engine.
include $(GDE_ROOT)/flow/gde_top/config.mk

# built 20 ps under the 870 ps sign-off period
export GDE_DFE_PERIOD_PS = 850
