# ----------------------------------------------------------------------------
# gde_cal_func.sdc : calibration engine, functional mode at 893 ps
# ----------------------------------------------------------------------------

set gde_mode   func
set dfe_period 893

source [file join [file dirname [info script]] .. gde_cal.sdc]
