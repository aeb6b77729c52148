# ----------------------------------------------------------------------------
# export.tcl : placed DEF and netlist of one level
# ----------------------------------------------------------------------------

set level   $::env(GDE_LEVEL)
set results $::env(GDE_RESULTS)
set stage   [expr {[info exists ::env(GDE_STAGE)] ? $::env(GDE_STAGE) : "3_place"}]
set name    [expr {[info exists ::env(GDE_NAME)] ? $::env(GDE_NAME) : "placed"}]

read_db $results/$stage.odb

write_def ${level}_$name.def
write_verilog ${level}_$name.v

# ============================================================================
# Scan chains, in order, for the floorplan check
# ============================================================================

# The next scan input, scan output port or partition scan pin behind a net,
# through the buffers and inverters that placement and repair put on the
# way, clock inverters among them. A flop's output also feeds its function, and the hold buffers of the
# shift path can put its next scan input behind a functional output port, so
# only scan ports end a chain.
proc next_in_chain {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list port "[[$iterm getInst] getName]/$pin"]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}

set block [ord::get_db_block]
set out [open scan_chains_$name.txt w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set chain {}
  set tail "-"
  set step [next_in_chain [$bterm getNet]]
  while {[llength $step]} {
    lassign $step kind object
    if {$kind eq "port"} {
      set tail $object
      break
    }
    lappend chain [$object getName]
    set step [next_in_chain [[$object findITerm QN] getNet]]
  }
  puts $out "chain $index [llength $chain] $tail"
  foreach inst $chain {
    puts $out "  $inst"
  }
}
close $out
