# ----------------------------------------------------------------------------
# eco.tcl : timing, placement and routing steps of an ECO round
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/libraries.tcl

set level  $::env(GDE_LEVEL)
set round  $::env(GDE_ECO_ROUND)

# ============================================================================
# Libraries and corners
# ============================================================================

# Setup is judged at SS and hold at FF, each corner with its own views and
# its own parasitics.
proc read_eco_corners {level} {
  define_corners SS FF
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty -corner $corner $file
      }
    }
    foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_32x46} {
      if {[[ord::get_db] findMaster $macro] ne "NULL"} {
        read_liberty -corner $corner $lib_dir/$macro.lib
      }
    }
    if {$level eq "gde_top"} {
      set view [dict get {SS slow FF fast} $corner]
      foreach partition {gde_slice gde_cal} {
        read_liberty -corner $corner $::env(GDE_OUT)/$partition/${partition}_$view.lib
      }
    }
  }
}

# The flow's cells barred from repair. The scan flops may be sized here,
# because they are sized among themselves and the scan swap is done.
proc bar_cells {} {
  foreach pattern $::env(GDE_DONT_USE) {
    if {![string match SDF* $pattern]} {
      set_dont_use [get_lib_cells */$pattern]
    }
  }
}

# The SDC takes its port budgets from the registers' mean clock arrival when
# it is read, so the parasitics come first.
proc time_eco {level spef_ss spef_ff} {
  read_spef -corner SS $spef_ss
  read_spef -corner FF $spef_ff
  set ::clock_tree_built 1
  read_sdc $::env(GDE_ROOT)/constraints/revb/${level}_func.sdc
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Reports
# ============================================================================

# worst and total negative slack in ps, setup at SS and hold at FF
proc slack_summary {} {
  set setup_wns [worst_slack -corner SS -max]
  set setup_tns [total_negative_slack -corner SS -max]
  set hold_wns  [worst_slack -corner FF -min]
  set hold_tns  [total_negative_slack -corner FF -min]
  set near [llength [near_endpoints 40]]
  format "%8.1f %9.1f %8.1f %9.1f %7d" $setup_wns $setup_tns $hold_wns $hold_tns $near
}

# setup endpoints at SS with less slack than the limit, in ps
proc near_endpoints {limit} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -corner SS -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}

proc record_slack {label} {
  global round
  report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} > ${round}_${label}_setup.txt
  report_checks -path_delay min -corner FF -group_path_count 20 > ${round}_${label}_hold.txt
  set line [format "%-8s %-7s %s" $round $label [slack_summary]]
  set out [open ${round}_slack.txt a]
  puts $out $line
  close $out
  puts "slack: $line"
}

# ============================================================================
# Inventory of the cells
# ============================================================================

# name -> {master x y orient status} of every standard cell
proc take_inventory {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

set fill_masters {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

proc is_fill {master} {
  regexp {^(FILLER|DECAP)} $master
}

# standard cells of the level, fill and taps left out
proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![is_fill $master] && ![string match TAPCELL* $master]} {
      incr cells
    }
  }
  return $cells
}

# Cells that the round added, resized or moved, against an earlier
# inventory, fill left out
proc touched_cells {before} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_fill $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $before $name] old_master x y
    if {$old_master ne $master} {
      lappend resized $inst
    } elseif {[list $x $y] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  dict create added $added resized $resized moved $moved
}

proc count_removed {before} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name entry} $before {
    if {![is_fill [lindex $entry 0]] && [$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return $removed
}

# ============================================================================
# Legal places for the touched cells
# ============================================================================

# Every cell that the repair did not touch is locked while the placer
# legalizes, so only new and resized cells find new sites.
proc legalize_touched {before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Routing
# ============================================================================

proc routing_layers {level} {
  set config [open $::env(GDE_ROOT)/flow/$level/config.mk]
  set text [read $config]
  close $config
  regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> low
  regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> high
  list $low $high
}

# signal nets on the pins of the given instances, supply and clock aside
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# An ECO route can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The wires of the nets that it names are destroyed
# too, and the route is run again.
proc route_touched {level} {
  lassign [routing_layers $level] low high
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer $low -top_routing_layer $high \
                   -output_drc ${::round}_drc.rpt -droute_end_iter 24 -verbose 1} message]} {
      return
    }
    set stuck {}
    foreach {- name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend stuck $net
      }
    }
    if {![llength $stuck]} {
      error $message
    }
    puts "route: attempt $attempt stopped on [llength $stuck] nets without access; rerouting them"
    destroy_wires $stuck
  }
  error "detailed route did not finish after three attempts"
}

# ============================================================================
# Outputs
# ============================================================================

# database, DEF, netlist and the extracted parasitics of the round; one set
# of RC rules serves both corners, so one SPEF is read for each
proc write_round {} {
  global round
  write_db $round.odb
  write_def $round.def
  write_verilog $round.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $round.spef
}

proc record_touched {touched removed} {
  global round
  set cells [count_cells]
  set out [open ${round}_cells.txt w]
  puts $out [format "%-8s %7s %7s %7s %7s %7s" round added resized moved removed cells]
  puts $out [format "%-8s %7d %7d %7d %7d %7d" $round [llength [dict get $touched added]] \
    [llength [dict get $touched resized]] [llength [dict get $touched moved]] $removed $cells]
  foreach kind {added resized moved} {
    foreach inst [dict get $touched $kind] {
      puts $out "$kind [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $out
}
