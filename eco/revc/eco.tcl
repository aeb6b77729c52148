# ----------------------------------------------------------------------------
# eco.tcl : revision C steps that differ from revision B's
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/eco/eco.tcl

# ============================================================================
# Constraints
# ============================================================================

proc time_eco {level spef_ss spef_ff} {
  read_spef -corner SS $spef_ss
  read_spef -corner FF $spef_ff
  set ::clock_tree_built 1
  read_sdc $::env(GDE_ECO_SDC)
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Outputs
# ============================================================================

# The layout tool's extractor reads up to 24% more capacitance than the
# sign-off parasitics (runs/r11_correlation.rst), so the round's SPEF is
# extracted by OpenRCX from its DEF, with the platform's via resistance.
proc write_round {} {
  global round
  write_db $round.odb
  write_def $round.def
  write_verilog $round.v
  set ::env(GDE_EXTRACT_DEF) [file normalize $round.def]
  set ::env(GDE_EXTRACT_SPEF) [file normalize $round.spef]
  exec {*}$::env(GDE_EXTRACT_RUN) $::env(GDE_ROOT)/flow/extract_rcx.tcl > ${round}_extract.log 2>@1
  if {![file exists $round.spef] || [file size $round.spef] == 0} {
    error "no parasitics from the extraction of $round.def, see ${round}_extract.log"
  }
}

# ============================================================================
# Frozen clock tree
# ============================================================================

proc freeze_clock_tree {} {
  set block [ord::get_db_block]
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
}
