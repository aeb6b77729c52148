# ----------------------------------------------------------------------------
# gde_cal_func.sdc : calibration engine, functional mode
# ----------------------------------------------------------------------------

set gde_mode   func
set dfe_period 930

source [file join [file dirname [info script]] gde_cal.sdc]
