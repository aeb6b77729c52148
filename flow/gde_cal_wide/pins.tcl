# ----------------------------------------------------------------------------
# pins.tcl : wide engine pin sides
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

lassign [core_edges] core_left core_bottom core_right core_top

# loopback in, under the correlator east of the tone table
set table_east [expr {[[[find_macro *u_tone_table*] getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$table_east + 2}] [expr {$table_east + 40}]] \
  -pin_names [port_names {lb_*}]

# Clock, reset and test at the east end of the south edge, where the top's
# clock enters between the engine and the top's own logic
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_right - 24}] [expr {$core_right - 2}]] \
  -pin_names [port_names {dfe_clk dfe_rst_n test_mode scan_en scan_in* scan_out*}]

# settings, tables, estimates and status, facing the top's own logic
set_io_pin_constraint -region right:* -pin_names [port_names {cfg_* tbl_* est_* sts_*}]
