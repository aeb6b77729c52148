# ----------------------------------------------------------------------------
# pins.tcl : panel slice pin sides
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# fronthaul in, on the west edge just south of the sine table, where the
# rotator and the input registers stand
set table_south [expr {[[[find_macro *u_sine_table*] getBBox] yMin] / double($dbu)}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$table_south - 14}] [expr {$table_south - 2}]] \
  -pin_names [port_names {fh_*}]

# iFFT out and in, over the logic between the two macros
set west [expr {[[[find_macro *u_sine_table*] getBBox] xMax] / double($dbu) + 2}]
set east [expr {[[[find_macro *u_delay_line*] getBBox] xMin] / double($dbu) - 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $west $east] \
  -pin_names [port_names {ifft_out_* ifft_in_*}]

# CFR out
set_io_pin_constraint -region right:* -pin_names [port_names {cfr_*}]

# coefficients, tables, control, status, clock, reset and test
set_io_pin_constraint -region bottom:* -pin_names [port_names {
  coef_* tbl_* ctl_* sts_* dfe_clk dfe_rst_n test_mode scan_en scan_in* scan_out*
}]
