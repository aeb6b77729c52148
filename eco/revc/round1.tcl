# ----------------------------------------------------------------------------
# round1.tcl : revision C setup repair at 870 ps
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/eco/revc/eco.tcl

read_db $::env(GDE_ECO_FROM)
read_eco_corners $level
bar_cells
source_wire_rc $level
time_eco $level $::env(GDE_ECO_SPEF_SS) $::env(GDE_ECO_SPEF_FF)
record_slack before

set before [take_inventory]
set cells  [count_cells]

freeze_clock_tree

# ============================================================================
# Setup repair
# ============================================================================

remove_fillers
global_route -start_incremental

# Revision B's slice misses 870 ps by up to 5 ps on the Farrow products: the
# delay-line tap registers feed the partial products and a chain of full
# adders, most of them LVT, into the product registers, and 146 ends sit
# under 20 ps. Those adders are sized up or swapped to SLVT, which costs no
# wire, and long nets on the chain are buffered. The fronthaul port paths of
# the slice run through a port buffer and one gate that are SLVT already, so
# they keep their 9 to 12 ps. The engine and the top keep about 18 ps at
# 870 ps and are lifted to the same margin as the slice. The margin is what
# the flat design asks: a slice path reads the same there as in the slice.
set margin [dict get {gde_slice 12 gde_cal 20 gde_top 20} $level]
if {[info exists ::env(GDE_ECO_MARGIN_PS)]} {
  set margin $::env(GDE_ECO_MARGIN_PS)
}
repair_timing -setup -setup_margin $margin -sequence size,vt_swap,buffer \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp

# A swap to SLVT also speeds the short paths through the same cell, so hold
# at FF is repaired with delay buffers wherever it now misses.
if {[worst_slack -corner FF -min] < 0} {
  repair_timing -hold -hold_margin 5
}

# ============================================================================
# Legal places and routes of the touched cells
# ============================================================================

legalize_touched $before
set touched [touched_cells $before]
set changed [concat [dict get $touched added] [dict get $touched resized] [dict get $touched moved]]

# Revisions B and C together may touch 4% of a level's cells; this round
# takes at most 2% unless GDE_ECO_SHARE_PCT says otherwise.
set share 2.0
if {[info exists ::env(GDE_ECO_SHARE_PCT)]} {
  set share $::env(GDE_ECO_SHARE_PCT)
}
set limit [expr {int($share / 100.0 * $cells)}]
if {[llength $changed] > $limit} {
  error "round1 touched [llength $changed] cells, more than its share of $limit"
}

destroy_wires [nets_of $changed]
global_route -end_incremental
route_touched $level

filler_placement $fill_masters
global_connect

# ============================================================================
# Outputs
# ============================================================================

record_touched $touched [count_removed $before]
write_round
read_spef -corner SS $round.spef
read_spef -corner FF $round.spef
record_slack after
