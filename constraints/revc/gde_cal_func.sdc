# ----------------------------------------------------------------------------
# gde_cal_func.sdc : calibration engine, functional mode at 870 ps
# ----------------------------------------------------------------------------

set gde_mode   func
set dfe_period 870

source [file join [file dirname [info script]] .. gde_cal.sdc]
