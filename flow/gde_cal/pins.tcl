# ----------------------------------------------------------------------------
# pins.tcl : calibration engine pin sides
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

# loopback, clock, reset and test
set_io_pin_constraint -region bottom:* -pin_names [port_names {
  lb_* dfe_clk dfe_rst_n test_mode scan_en scan_in* scan_out*
}]

# settings, tables, estimates and status, toward the top's own logic
set_io_pin_constraint -region top:* -pin_names [port_names {cfg_* tbl_* est_* sts_*}]
