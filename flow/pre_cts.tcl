# ----------------------------------------------------------------------------
# pre_cts.tcl : clock wires and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# The clock tree runs on M5, whose resistance is far below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins come off the net here, and
# post_cts.tcl hangs each on the leaf net of the register tree next to it.
set ::gde_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::gde_macro_clocks $iterm
        $iterm disconnect
      }
    }
  }
}
puts "pre_cts: [llength $::gde_macro_clocks] SRAM clock pins held off the tree"
