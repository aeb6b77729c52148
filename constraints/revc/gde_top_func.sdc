# ----------------------------------------------------------------------------
# gde_top_func.sdc : top level, functional mode at 870 ps
# ----------------------------------------------------------------------------

set gde_mode   func
set dfe_period 870
set apb_period 10000

source [file join [file dirname [info script]] .. gde_top.sdc]
