# ----------------------------------------------------------------------------
# gde_top_shift.sdc : top level, scan shift mode
# ----------------------------------------------------------------------------

set gde_mode   shift
set dfe_period 10000
set apb_period 10000

source [file join [file dirname [info script]] .. gde_top.sdc]
