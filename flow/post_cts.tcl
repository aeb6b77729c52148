# ----------------------------------------------------------------------------
# post_cts.tcl : SRAM clock pins, port budgets and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf nets: clock nets that reach flip-flop clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isClocked]} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks > 0} {
    lappend leaves [list $net {*}[inst_centre $driver]]
  }
}

foreach iterm $::gde_macro_clocks {
  set pin  [$iterm getBBox]
  set px   [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py   [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set least 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $least} {
      set best  $net
      set least $distance
    }
  }
  $iterm connect $best
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# ============================================================================
# Port budgets from the built tree
# ============================================================================

# The SDC's port delays count from the registers' mean clock arrival, which
# only a built tree gives, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(GDE_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
