# ----------------------------------------------------------------------------
# gde_slice_func.sdc : panel slice, functional mode
# ----------------------------------------------------------------------------

set gde_mode   func
set dfe_period 930

source [file join [file dirname [info script]] gde_slice.sdc]
