# ----------------------------------------------------------------------------
# gde_cal_shift.sdc : calibration engine, scan shift mode
# ----------------------------------------------------------------------------

set gde_mode   shift
set dfe_period 10000

source [file join [file dirname [info script]] .. gde_cal.sdc]
