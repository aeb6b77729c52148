# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
# The Makefile gives the level, its sources, libraries and constraints in the
# GDE_SYNTH_* variables.

set top     $::env(GDE_SYNTH_TOP)
set out_dir $::env(GDE_SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(GDE_SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first library sets the units (ps, fF).
read_liberty {*}$::env(GDE_SYNTH_LIBS)
read_lef {*}$::env(GDE_SYNTH_LEFS)

# The platform's congested cells, the scan flops, which only the scan swap
# places, and DFFHQx4, which has no scan twin: without it every flop maps to
# DFFHQN, which swaps to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

# Each constant output gets a tie cell of its own, which the scan stitch
# removes from scan_out.
set_tie_cells -per_port

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their names, and those that are constant or equal from reset
# stay, so that the RTL check of sign-off pairs every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Multipliers stay modules, for equivalence unit by unit.
set_keep_hierarchy -in_place {*_mul_*}

set_reset_inputs $::env(GDE_SYNTH_RESETS)

set boxes {}
foreach box $::env(GDE_SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(GDE_SYNTH_RTL)

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff $::env(GDE_SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v
