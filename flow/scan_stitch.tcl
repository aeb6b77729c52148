# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# Before the clock tree a clock pin reaches its port through clock gates
# alone, so the source port names the domain.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set gate  [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops_of $domain $inst
}
dict for {domain flops} $flops_of {
  puts "scan_stitch: [llength $flops] scan flops on $domain"
}

# ============================================================================
# Chain order
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through bands of the given height, west to east in even bands and
# back in odd ones, going north or, with descend, south.
proc snake {flops band descend} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {$descend} {
      set row [expr {-$row}]
    }
    set across [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $across $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain runs north through the west half of its stripe and comes back south
# through the east half, so both of its ends lie near the south edge.
proc chain_order {flops band} {
  set by_x [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
  set sorted [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [snake [lrange $sorted 0 [expr {$half - 1}]] $band 0] \
         [snake [lrange $sorted $half end] $band 1]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then leave for a port.
proc keep_off_end {chain} {
  set last [lindex $chain end]
  if {![string match *stage1* [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set other [lindex $chain $index]
    if {![string match *stage1* [$other getName]]} {
      set chain [lreplace $chain $index $index $last]
      return [lreplace $chain end end $other]
    }
  }
  return $chain
}

# GDE_SCAN_CHAINS holds one index:clock pair for each chain: the bit of
# scan_in and scan_out, and the domain of its flops. The flops of a domain
# are shared among its chains in stripes from west to east.
set chains_of {}
foreach entry $::env(GDE_SCAN_CHAINS) {
  lassign [split $entry :] index domain
  dict lappend chains_of $domain $index
}

set band [expr {5 * $dbu}]
set chains {}
dict for {domain indexes} $chains_of {
  if {![dict exists $flops_of $domain]} {
    error "scan_stitch: no scan flops on $domain"
  }
  set flops [dict get $flops_of $domain]
  set by_x [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
  set sorted [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set count [llength $indexes]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set chain [keep_off_end [chain_order [lrange $sorted $first $last] $band]]
    dict set chains [lindex $indexes $part] $chain
  }
  dict unset flops_of $domain
}
dict for {domain flops} $flops_of {
  error "scan_stitch: [llength $flops] scan flops on $domain have no chain"
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
    $output connect $net
  }
  return $net
}

dict for {index chain} $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low; the tie cell goes once nothing else reads it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
        if {[llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tied
        }
        break
      }
    }
  }

  puts "scan_stitch: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
