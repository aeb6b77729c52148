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

# A net is ungated when the buffers and inverters above it lead to a port
# without a clock gate. The SRAMs run on every edge, so only such a leaf may
# feed them.
proc ungated {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# leaf nets: ungated clock nets whose driver is a buffer of the tree and whose
# loads are flip-flop clock pins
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
  if {$driver ne "NULL" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]] &&
      [ungated [[$driver findITerm A] getNet]]} {
    lappend leaves [list $net $driver {*}[inst_centre $driver]]
  }
}

# A macro's clock pins load a leaf heavily, so each macro gets a buffer of
# its own, a copy of the nearest leaf's driver on that driver's input net.
# Its pins then sit at the depth of the registers around it.

# The copy draws the largest current of any cell, and at the macro's pins it
# sat at the far end of rails that stop at the macro, where the static drop
# was worst. It stands under the nearest supply strap outside the halo.
proc strap_beside {macro px} {
  set box [$macro getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round(2.0 * $dbu)}]
  set best ""
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo} {
        continue
      }
      if {$best eq "" || abs($x - $px) < abs($best - $px)} {
        set best $x
      }
    }
  }
  if {$best eq ""} {
    return $px
  }
  return $best
}
set macro_pins [dict create]
set ::gde_macro_buffers {}
foreach iterm $::gde_macro_clocks {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_pins {
  set pin  [[lindex $iterms 0] getBBox]
  set px   [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py   [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set least 0
  foreach leaf $leaves {
    lassign $leaf net driver x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $least} {
      set best  $leaf
      set least $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no ungated leaf of the clock tree for [$inst getName]"
  }
  lassign $best net driver
  set feed [[$driver findITerm A] getNet]
  set names {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set sx [strap_beside $inst $px]
  set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $names] \
    -location [list [expr {$sx / double($dbu)}] [expr {$py / double($dbu)}]] \
    -buffer_name clock_macro -net_name clock_macro]
  lappend ::gde_macro_buffers [list $buffer [lindex $names 0]]
  puts "post_cts: [join $names { }] on a copy of [$driver getName], fed by [$feed getName]"
}

# ============================================================================
# Root padding
# ============================================================================

# The tree builder reaches about 200 ps, and the neighbours are balanced to
# the window of the specification. Buffers go in between the clock pin and
# the tree's root, one at a time, until the mean arrival at the sinks is
# within half a buffer of the window's centre. They add the same delay on
# every branch, so the skew stays the tree's own.
proc sink_arrivals {kind} {
  set times {}
  if {$kind eq "partitions"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match gde_* [[$inst getMaster] getName]]} {
        lappend times [get_property [get_pins [$inst getName]/dfe_clk] arrival_max_rise]
      }
    }
    return $times
  }
  foreach pin [all_registers -clock_pins -clock dfe_clk] {
    if {![string match gde_* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Pads the loads given by the script in front of them, one buffer at a time
# on each, while that brings the mean arrival of the sinks nearer the aim.
# The first step is taken as long as the last one measured.
set ::gde_pad_step 0.0
proc pad_branches {kind target loads_script location_script} {
  set pad $::env(GDE_CLOCK_PAD_CELL)
  set added {}
  estimate_parasitics -placement
  set arrival [mean [sink_arrivals $kind]]
  set step $::gde_pad_step
  puts [format "post_cts: mean arrival at the %s %.1f ps, aim %.1f ps" $kind $arrival $target]
  while {$arrival + $step / 2 < $target && [llength $added] < 12 * [llength [uplevel #0 $loads_script]]} {
    foreach entry [uplevel #0 $loads_script] {
      lassign $entry net pins
      set cell [insert_buffer -buffer_cell $pad {*}[expr {[llength $pins] ? [list -load_pins $pins] : [list -net $net]}] \
        -location [uplevel #0 [list {*}$location_script $entry]] -buffer_name clock_pad -net_name clock_pad]
      lappend added $cell
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean [sink_arrivals $kind]]
    set step [expr {$arrival - $before}]
    set ::gde_pad_step $step
    puts [format "post_cts: %d pads, mean arrival at the %s %.1f ps" [llength $added] $kind $arrival]
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
}

set port [lindex [[$block findBTerm dfe_clk] getBPins] 0]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::gde_port_location [list [expr {[[$port getBBox] xCenter] / double($dbu)}] \
  [expr {max([[$port getBBox] yCenter], [$core yMin]) / double($dbu) + 0.54}]]

proc root_net {} {
  list [list [[[ord::get_db_block] findBTerm dfe_clk] getNet] {}]
}

proc at_port {entry} {
  return $::gde_port_location
}

unset_timing_derate

# At the top the root takes only what both the partition pins and the
# registers still lack, and the branches of the group that lags get the rest.
set root_target $::env(GDE_CLOCK_TARGET_PS)
if {$::env(GDE_CLOCK_SINKS) eq "partitions"} {
  estimate_parasitics -placement
  set partition_gap [expr {$root_target - [mean [sink_arrivals partitions]]}]
  set register_gap  [expr {$::env(GDE_CLOCK_REGISTER_TARGET_PS) - [mean [sink_arrivals registers]]}]
  set root_target   [expr {$root_target - max(0.0, $partition_gap - $register_gap)}]
}
pad_branches $::env(GDE_CLOCK_SINKS) $root_target root_net at_port

# ============================================================================
# SRAM clock pins to the registers' arrival
# ============================================================================

# Most registers of the engine sit behind clock gates, so an ungated leaf
# stands higher in the tree than they do, and its copy reached the SRAMs
# some 60 ps early. Pads in front of each copy bring its SRAM to within half
# a buffer of the registers' mean arrival.
proc register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -clock dfe_clk] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  mean $times
}

# A copy that lands late for its SRAM moves up the tree, one buffer of the
# leaf's own branch at a time, so that pads can bring it back to the mean.
proc feeding_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

foreach entry $::gde_macro_buffers {
  lassign $entry buffer pin
  set location [list {*}[lmap value [inst_centre $buffer] {expr {$value / double($dbu)}}]]
  set pads {}
  estimate_parasitics -placement
  set aim [register_mean]
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set input [$buffer findITerm A]
  while {$arrival > $aim + 5.0} {
    set upper [feeding_net [$input getNet]]
    if {$upper eq "NULL" || ![ungated $upper]} {
      break
    }
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts [format "post_cts: %s moved up to %s, at %.1f ps" $pin [$upper getName] $arrival]
  }
  # one pad's delay as the root padding measured it, so that a pad goes in
  # only where it lands nearer the aim
  set step [expr {$::gde_pad_step > 0 ? $::gde_pad_step : 24.0}]
  while {$arrival + $step / 2 < $aim && [llength $pads] < 6} {
    lappend pads [insert_buffer -buffer_cell $::env(GDE_CLOCK_PAD_CELL) \
      -load_pins [get_pins [$buffer getName]/A] -location $location -buffer_name clock_pad -net_name clock_pad]
    estimate_parasitics -placement
    set before $arrival
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set step [expr {$arrival - $before}]
  }
  set_dont_touch [list $buffer {*}$pads]
  puts [format "post_cts: %s at %.1f ps after %d pads, registers at %.1f ps" $pin $arrival [llength $pads] $aim]
}

# ============================================================================
# Branches of the top
# ============================================================================

# At the top the tree builder balances the partition pins against the clock
# tree path in their views, and the gap to the registers came out 265 to
# 335 ps where the partitions' own trees take about 300. The group that lags
# gets pads on the branches that lead to it alone, where they leave the
# other group's way, so the other group stays put.
proc tree_cell {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc partition_cell {inst} {
  string match gde_* [[$inst getMaster] getName]
}

# the groups, partitions and registers, that a clock net reaches
proc reaches {net} {
  if {[dict exists $::gde_reach [$net getId]]} {
    return [dict get $::gde_reach [$net getId]]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[partition_cell $inst]} {
      lappend found partitions
    } elseif {[tree_cell $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reaches [$out getNet]]
        }
      }
    } else {
      lappend found registers
    }
  }
  set found [lsort -unique $found]
  dict set ::gde_reach [$net getId] $found
  return $found
}

# {net {load pins}} where a branch to the given group alone leaves a net
# that reaches both
proc branches_to {group} {
  set ::gde_reach [dict create]
  set entries {}
  set nets [list [[[ord::get_db_block] findBTerm dfe_clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set onward "NULL"
      if {[tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set onward [$out getNet]
          }
        }
      }
      if {$onward ne "NULL"} {
        set reached [reaches $onward]
      } elseif {[partition_cell $inst]} {
        set reached partitions
      } else {
        set reached registers
      }
      if {$reached eq $group} {
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[llength $reached] > 1} {
        lappend nets $onward
      }
    }
    if {[llength $loads]} {
      lappend entries [list $net $loads]
    }
  }
  return $entries
}

proc register_branches {} {
  branches_to registers
}

# Each partition pin gets its own pad beside it: one buffer for all five
# would drive wires across the die and add 75 ps at once.
proc partition_branches {} {
  set entries {}
  foreach entry [branches_to partitions] {
    lassign $entry net pins
    foreach pin $pins {
      lappend entries [list $net [list $pin]]
    }
  }
  return $entries
}

proc near_loads {entry} {
  lassign $entry net pins
  set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [inst_centre $inst] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

if {$::env(GDE_CLOCK_SINKS) eq "partitions"} {
  puts "post_cts: [llength [register_branches]] register and [llength [partition_branches]] partition branches"
  pad_branches registers $::env(GDE_CLOCK_REGISTER_TARGET_PS) register_branches near_loads
  pad_branches partitions $::env(GDE_CLOCK_TARGET_PS) partition_branches near_loads

  # The tree builder left the five partition pins up to 37 ps apart. Each pin
  # that lies more than half a pad under the latest gets pads of its own
  # beside it.
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[partition_cell $inst]} {
      lappend pins [get_pins [$inst getName]/dfe_clk]
    }
  }
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set pads {}
    while {$arrival + $::gde_pad_step / 2 < $latest && [llength $pads] < 3} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [[$inst findITerm dfe_clk] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
      lappend pads [insert_buffer -buffer_cell $::env(GDE_CLOCK_PAD_CELL) -load_pins $pin \
        -location $location -buffer_name clock_pad -net_name clock_pad]
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
    }
    if {[llength $pads]} {
      set_dont_touch $pads
    }
    puts [format "post_cts: %s at %.1f ps after %d pads, latest %.1f ps" [get_full_name $pin] $arrival [llength $pads] $latest]
  }
}
unset -nocomplain ::gde_reach

# ============================================================================
# Port budgets from the built tree
# ============================================================================

# The SDC's port delays count from the registers' mean clock arrival, which
# only a built tree with its wires gives, so it is read again here after the
# estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GDE_SDC)

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
