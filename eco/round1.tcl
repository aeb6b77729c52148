# ----------------------------------------------------------------------------
# round1.tcl : setup repair at 893 ps on the routed layout
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/eco/eco.tcl

read_db $::env(GDE_ECO_FROM)
read_eco_corners $level
bar_cells
source_wire_rc $level
time_eco $level $::env(GDE_ECO_SPEF_SS) $::env(GDE_ECO_SPEF_FF)
record_slack before

set before [take_inventory]
set cells  [count_cells]
set block  [ord::get_db_block]

# ============================================================================
# Frozen clock tree
# ============================================================================

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# ============================================================================
# Setup repair
# ============================================================================

remove_fillers
global_route -start_incremental

# Revision A meets 893 ps with little to spare at the partitions' edges. The
# slice's fronthaul inputs reach their first registers through the port
# buffer and an AND gate or a hold buffer, 5 to 9 ps inside the slice's 17%
# of the period. At the top the fronthaul lanes to slices 2 and 3 run through
# long repeater chains with 22 to 35 ps, and they go on into those same
# registers, which leaves the flat design 4.6 ps. Cells on such paths are
# sized up or swapped to SLVT, and long nets buffered, until every end has
# the level's margin or can gain no more. The engine has 32 ps and 10 ends
# under 40 ps, which a few swaps lift to 40.
set margin [dict get {gde_slice 15 gde_cal 40 gde_top 40} $level]
if {[info exists ::env(GDE_ECO_MARGIN_PS)]} {
  set margin $::env(GDE_ECO_MARGIN_PS)
}
repair_timing -setup -setup_margin $margin -sequence size,vt_swap,buffer \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp

# Swaps to SLVT speed up short paths too. Any end that now misses hold at FF
# gets a delay buffer.
if {[worst_slack -corner FF -min] < 0} {
  repair_timing -hold -hold_margin 5
}

# ============================================================================
# Legal places and routes of the touched cells
# ============================================================================

legalize_touched $before
set touched [touched_cells $before]
set changed [concat [dict get $touched added] [dict get $touched resized] [dict get $touched moved]]

# At most 4% of the level's cells may change over all rounds, and the first
# round takes no more than 3% unless GDE_ECO_SHARE_PCT says otherwise.
set share 3.0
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
