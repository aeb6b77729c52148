# ----------------------------------------------------------------------------
# pins.tcl : top level pin sides
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

# fronthaul in
set_io_pin_constraint -region left:* -pin_names [port_names {fh_*}]

# iFFT out and in
set_io_pin_constraint -region top:* -pin_names [port_names {ifft_out_* ifft_in_*}]

# CFR out
set_io_pin_constraint -region right:* -pin_names [port_names {cfr_*}]

# loopback, APB, clocks, resets and test
set_io_pin_constraint -region bottom:* -pin_names [port_names {
  lb_* apb_* dfe_clk apb_clk dfe_rst_n apb_rst_n test_mode scan_en scan_in* scan_out*
}]
