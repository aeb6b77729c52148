# ----------------------------------------------------------------------------
# gde_slice_func.sdc : panel slice, functional mode at 870 ps
# ----------------------------------------------------------------------------

set gde_mode   func
set dfe_period 870

source [file join [file dirname [info script]] .. gde_slice.sdc]
