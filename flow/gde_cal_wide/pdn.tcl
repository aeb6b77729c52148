# ----------------------------------------------------------------------------
# pdn.tcl : wide engine power grid, M1 to M5
# ----------------------------------------------------------------------------

# the partitions' grid, on the rows that rows.tcl restored
source $::env(GDE_ROOT)/flow/gde_cal_wide/rows.tcl
source $::env(GDE_ROOT)/flow/partition_pdn.tcl
