# ----------------------------------------------------------------------------
# gde_slice.sdc : panel slice clocks, ports and derates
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

# ============================================================================
# dfe_clk
# ============================================================================

create_clock -name dfe_clk -period $dfe_period [get_ports dfe_clk]

set_clock_uncertainty -setup 30 [get_clocks dfe_clk]
set_clock_uncertainty -hold 8 [get_clocks dfe_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# ============================================================================
# Neighbour drive and load
# ============================================================================

# Timing views are written without the driver, which would otherwise be
# counted into every arc of the view.
if {![info exists gde_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival dfe_clk]

# ============================================================================
# Streams
# ============================================================================

# fronthaul in, west edge
# The lane to slice 3 crosses the die through about 280 ps of repeaters, so
# the slice keeps 17% of the period for its pin-to-register path. Hold
# buffers would not fit in that, so the top delays every lane by at least 6%
# of the period, which its long lanes give by their wires alone.
set fronthaul [get_ports {fh_*}]
set_input_delay {*}$outside -max [expr {0.83 * $dfe_period}] $fronthaul
set_input_delay {*}$outside -min [expr {0.06 * $dfe_period}] $fronthaul

# iFFT samples in, north edge
# The top's lane from the die's north pins is a few um long, so the top
# delays it by at least 3% of the period in place of the slice's own hold
# buffers, which crowd the pins between the two macros.
set ifft_inputs [get_ports {ifft_in_*}]
set_input_delay {*}$outside -max [expr {0.75 * $dfe_period}] $ifft_inputs
set_input_delay {*}$outside -min [expr {0.03 * $dfe_period}] $ifft_inputs

# rotated subcarriers out, north edge, and delayed samples out, east edge
set stream_outputs [get_ports {ifft_out_* cfr_*}]
set_output_delay {*}$outside -max [expr {0.67 * $dfe_period}] $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# ============================================================================
# Coefficients, tables, control and status (south edge)
# ============================================================================

# Both ends are registers, the far end in the top's broadcast, about 250 um
# away for the outer slices. Each side gets half of the period.
set control_inputs [get_ports {coef_* tbl_* ctl_* dfe_rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $dfe_period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

set status_outputs [get_ports {sts_*}]
set_output_delay {*}$outside -max [expr {0.50 * $dfe_period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# ============================================================================
# Test
# ============================================================================

set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $dfe_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max [expr {0.50 * $dfe_period}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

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
}
