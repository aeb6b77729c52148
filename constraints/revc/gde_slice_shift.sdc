# ----------------------------------------------------------------------------
# gde_slice_shift.sdc : panel slice, scan shift mode
# ----------------------------------------------------------------------------

set gde_mode   shift
set dfe_period 10000

source [file join [file dirname [info script]] .. gde_slice.sdc]
