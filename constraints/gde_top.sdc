# ----------------------------------------------------------------------------
# gde_top.sdc : top level clocks, ports and crossings
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# The mode files set gde_mode and the periods. Read alone, as synthesis and
# the layout flow read it, the file times the functional clock at the period
# that the flow gives, with scan_en left free so that the shift paths get
# hold repair too.
if {![info exists gde_mode]} {
  set gde_mode flow
}
if {![info exists dfe_period]} {
  set dfe_period 930
  if {[info exists ::env(GDE_DFE_PERIOD_PS)]} {
    set dfe_period $::env(GDE_DFE_PERIOD_PS)
  }
}
if {![info exists apb_period]} {
  set apb_period 10000
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name dfe_clk -period $dfe_period [get_ports dfe_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks {dfe_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dfe_clk apb_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================================
# Neighbour drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set dfe_outside [at_mean_arrival dfe_clk]
set apb_outside [at_mean_arrival apb_clk]

# ============================================================================
# Streams
# ============================================================================

# fronthaul in, west edge
set fronthaul [get_ports {fh_*}]
set_input_delay {*}$dfe_outside -max [expr {0.50 * $dfe_period}] $fronthaul
set_input_delay {*}$dfe_outside -min 0 $fronthaul

# iFFT in and out, north edge
set_input_delay {*}$dfe_outside -max [expr {0.40 * $dfe_period}] [get_ports {ifft_in_*}]
set_input_delay {*}$dfe_outside -min 0 [get_ports {ifft_in_*}]
set_output_delay {*}$dfe_outside -max [expr {0.40 * $dfe_period}] [get_ports {ifft_out_*}]
set_output_delay {*}$dfe_outside -min 0 [get_ports {ifft_out_*}]

# CFR out, east edge
set_output_delay {*}$dfe_outside -max [expr {0.40 * $dfe_period}] [get_ports {cfr_*}]
set_output_delay {*}$dfe_outside -min 0 [get_ports {cfr_*}]

# loopback in, south edge
set_input_delay {*}$dfe_outside -max [expr {0.45 * $dfe_period}] [get_ports {lb_*}]
set_input_delay {*}$dfe_outside -min 0 [get_ports {lb_*}]

# ============================================================================
# APB (south edge, apb_clk)
# ============================================================================

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ============================================================================
# Test (south edge)
# ============================================================================

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_inputs [delete_from_list $test_inputs [get_ports {scan_in[23]}]]
set_input_delay {*}$dfe_outside -max [expr {0.50 * $dfe_period}] $test_inputs
set_input_delay {*}$dfe_outside -min 0 $test_inputs

set scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[23]}]]
set_output_delay {*}$dfe_outside -max [expr {0.50 * $dfe_period}] $scan_outputs
set_output_delay {*}$dfe_outside -min 0 $scan_outputs

# Chain 23 runs through the top's apb_clk flops.
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The reset pins are asynchronous. In func mode they reach only the clear pins
# of the reset synchronizers, and their D pins through the test-mode bypass.
# In shift mode the bypass is open, so they also reach the synchronous resets
# of the top's registers (coefficient store, register file, bridge, sequencer
# and broadcast), the store's clock-gate enables and the partitions' reset
# pins, none of which captures while scan_en selects the scan path. A bound
# of one dfe_clk period keeps the pin-to-clear skew small against either
# clock, and hold has no meaning for an asynchronous pin.
set reset_pins [get_ports {dfe_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_pins $dfe_period
# asynchronous reset pins: no hold relation to either clock
set_false_path -hold -from $reset_pins

# ============================================================================
# APB bridge crossings
# ============================================================================

# apb_clk to dfe_clk: the request enters a two-stage synchronizer, and the
# held direction, address and data are read only once the synchronized
# request is seen, two dfe_clk edges later. One dfe_clk period bounds the
# skew between the request and the held words.
set apb_launch [get_cells {u_apb_bridge.request* u_apb_bridge.hold_*}]
set_max_delay -ignore_clock_latency -from $apb_launch -to [get_clocks dfe_clk] $dfe_period
# apb_clk to dfe_clk: synchronized or held, no hold relation
set_false_path -hold -from $apb_launch -to [get_clocks dfe_clk]

# dfe_clk to apb_clk: the acknowledge enters a two-stage synchronizer, and the
# captured read data and error are read only once the synchronized
# acknowledge is seen. The bound is the same.
set dfe_launch [get_cells {u_apb_bridge.ack*}]
set_max_delay -ignore_clock_latency -from $dfe_launch -to [get_clocks apb_clk] $dfe_period
# dfe_clk to apb_clk: synchronized or held, no hold relation
set_false_path -hold -from $dfe_launch -to [get_clocks apb_clk]

# ============================================================================
# Test mode
# ============================================================================

# test_mode is static: the reset bypass is on in shift mode only
set_case_analysis [expr {$gde_mode eq "shift"}] [get_ports test_mode]

if {$gde_mode eq "func"} {
  # functional mode: scan muxes and clock-gate test enables off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$gde_mode eq "shift"} {
  # shift mode: scan muxes select the chains and clock gates stay open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan_en is static in every mode that is signed off. Here it times the
  # shift paths at the dfe_clk period, and has no relation to apb_clk.
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]
}
