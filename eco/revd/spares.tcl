# ----------------------------------------------------------------------------
# spares.tcl : spare-cell field of revision D
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/eco/revc/eco.tcl

read_db $::env(GDE_ECO_FROM)
read_eco_corners $level
source_wire_rc $level
time_eco $level $::env(GDE_ECO_SPEF_SS) $::env(GDE_ECO_SPEF_FF)
record_slack before

set block  [ord::get_db_block]
set db     [ord::get_db]
set before [take_inventory]
set cells  [count_cells]
set dbu    [$block getDbUnitsPerMicron]

# ============================================================================
# Control registers
# ============================================================================

set pitch    {}
set patterns {}
# revision D's table unless a later revision names its own
if {[info exists ::env(GDE_SPARE_TABLE)]} {
  set table [open $::env(GDE_SPARE_TABLE)]
} else {
  set table [open $::env(GDE_ROOT)/eco/revd/control.txt]
}
foreach line [split [read $table] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[lindex $line 0] eq $level} {
    set pitch    [lindex $line 1]
    set patterns [lrange $line 2 end]
  }
}
close $table
if {$pitch eq ""} {
  error "no control registers listed for $level"
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set control {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend control $inst
      break
    }
  }
}
if {![llength $control]} {
  error "no register of $level matches $patterns"
}
puts "spares: [llength $control] control registers in $level"

# ============================================================================
# Group sites
# ============================================================================

# One group in every cell of a square grid over the control registers that
# holds any of them, anchored on the register nearest the cell's centre, so
# that the anchor lies in rows with logic around it.
set step [expr {round($pitch * $dbu)}]
set x0 inf
set y0 inf
foreach inst $control {
  lassign [centre $inst] x y
  set x0 [expr {min($x0, $x)}]
  set y0 [expr {min($y0, $y)}]
}

set members [dict create]
foreach inst $control {
  lassign [centre $inst] x y
  set key [list [expr {($y - $y0) / $step}] [expr {($x - $x0) / $step}]]
  dict lappend members $key $inst
}

set anchors {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $members]]] {
  lassign $key row column
  set cx [expr {$x0 + ($column + 0.5) * $step}]
  set cy [expr {$y0 + ($row + 0.5) * $step}]
  set best {}
  set best_distance inf
  foreach inst [dict get $members $key] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y $inst]
    }
  }
  lappend anchors $best
}

# ============================================================================
# Group contents
# ============================================================================

# kind  master  count  tie of the inputs
set mix {
  dff   SDFHx1_ASAP7_75t_L   2  zero
  inv   INVx1_ASAP7_75t_L    4  zero
  nand  NAND2x1_ASAP7_75t_L  3  one
  nor   NOR2x1_ASAP7_75t_L   3  zero
  aoi21 AOI21x1_ASAP7_75t_L  1  one
  aoi22 AOI22x1_ASAP7_75t_L  1  one
  oai21 OAI21x1_ASAP7_75t_L  1  one
  oai22 OAI22x1_ASAP7_75t_L  1  one
  xor   XOR2x1_ASAP7_75t_L   1  zero
  buf   BUFx4_ASAP7_75t_L    1  zero
  tiehi TIEHIx1_ASAP7_75t_L  1  -
  tielo TIELOx1_ASAP7_75t_L  1  -
}

# Cells start in two rows of about 4.5 um at the anchor, and the legalizer
# takes each to the nearest free site.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spares {}
set group 0
set group_register [dict create]
foreach anchor $anchors {
  incr group
  set tag [format %02d $group]
  lassign $anchor ax ay anchor_register
  dict set group_register $tag $anchor_register
  set x [expr {$ax - round(2.2 * $dbu)}]
  set y $ay
  set line_start $x
  foreach {kind master count tie} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${tag}_$kind$index
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares [list $tag $kind $inst $tie]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$x - $line_start > round(4.5 * $dbu)} {
        set x $line_start
        set y [expr {$y + $row_height}]
      }
    }
  }
}
puts "spares: [llength $anchors] groups, [llength $spares] cells"

# ============================================================================
# Placement
# ============================================================================

remove_fillers
global_route -start_incremental
legalize_touched $before

# ============================================================================
# Ties
# ============================================================================

set tie_nets [dict create]
foreach entry $spares {
  lassign $entry tag kind inst
  if {$kind eq "tiehi"} {
    set net [odb::dbNet_create $block spare_${tag}_one]
    [$inst findITerm H] connect $net
    dict set tie_nets $tag one $net
  } elseif {$kind eq "tielo"} {
    set net [odb::dbNet_create $block spare_${tag}_zero]
    [$inst findITerm L] connect $net
    dict set tie_nets $tag zero $net
  }
}

foreach entry $spares {
  lassign $entry tag kind inst tie
  if {$tie eq "-"} {
    continue
  }
  set net [dict get $tie_nets $tag $tie]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      $iterm connect $net
    }
  }
}

# ============================================================================
# Clock leaves
# ============================================================================

# The clock port at the root of a net and whether a clock gate stands on the
# way, traced back through the tree's buffers and inverters
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$driver findITerm A]
    } else {
      return {}
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Leaf nets of the tree: nets that clock registers, with the port at their
# root and the registers that they clock
set leaves [dict create]
foreach net [$block getNets] {
  set sinks {}
  set driver {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
      lappend sinks $inst
    }
  }
  if {![llength $sinks] || $driver eq ""} {
    continue
  }
  set root [clock_root $net]
  if {![llength $root]} {
    continue
  }
  dict set leaves [$net getName] [list $net $driver {*}$root $sinks]
}

# A spare is clocked by the nearest leaf that no gate stands before, of the
# clock of the control register that anchors its group.
proc nearest_leaf {inst clock_port} {
  global leaves
  lassign [centre $inst] x y
  set best {}
  set best_distance inf
  dict for {name entry} $leaves {
    lassign $entry net driver port gated sinks
    if {$port ne $clock_port || $gated} {
      continue
    }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $entry
    }
  }
  return $best
}

# ============================================================================
# Scan chains
# ============================================================================

# A chain flop: a scan flop whose SI is driven, by a flop or a scan port
proc in_chain {inst} {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  expr {$net ne "NULL" && [$net getName] ni [dict values $::tie_net_names]}
}

set tie_net_names [dict create]
dict for {tag nets} $tie_nets {
  dict for {kind net} $nets {
    dict set tie_net_names $tag$kind [$net getName]
  }
}

# Scan enable pins on a net
proc enables_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr count
    }
  }
  return $count
}

# The scan enable tree ends in nets of at most 64 enables, the floorplan
# check's bar, and many leaves are full. A spare takes its chain neighbour's
# leaf where it has room, and otherwise the nearest leaf that has.
set enable_limit 64
proc scan_enable_net {inst preferred} {
  global block enable_limit
  if {[enables_on $preferred] < $enable_limit} {
    return $preferred
  }
  lassign [centre $inst] x y
  set best {}
  set best_distance inf
  foreach net [$block getNets] {
    set count [enables_on $net]
    if {$count == 0 || $count >= $enable_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  if {$best eq ""} {
    error "no scan enable leaf with room for [$inst getName]"
  }
  return $best
}

# The clock nets of revision C are marked dont_touch, which refuses any new
# pin, so the mark is lifted for the connection alone.
proc join_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set report [open spares_field.txt w]
puts $report [format "%-16s %-8s %-28s %8s  %-28s %s" spare clock leaf to_driver chain_next chain_previous_net]

set dirty {}
foreach entry $spares {
  lassign $entry tag kind inst
  if {$kind ne "dff"} {
    continue
  }
  set clock_port [lindex [clock_root [[[dict get $group_register $tag] findITerm CLK] getNet]] 0]
  set leaf [nearest_leaf $inst $clock_port]
  if {![llength $leaf]} {
    error "no ungated leaf of $clock_port for [$inst getName]"
  }
  lassign $leaf leaf_net leaf_driver port gated sinks

  # The spare goes into the chain just before the nearest chain flop on its
  # own leaf, so that the new shift path runs between two flops of one leaf
  # net and needs no hold buffer.
  lassign [centre $inst] x y
  set next {}
  set next_distance inf
  foreach sink $sinks {
    if {![in_chain $sink]} {
      continue
    }
    lassign [centre $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $next_distance} {
      set next_distance $distance
      set next $sink
    }
  }
  if {$next eq ""} {
    error "leaf [$leaf_net getName] of [$inst getName] clocks no chain flop"
  }

  set si_net [[$next findITerm SI] getNet]
  set se_net [scan_enable_net $inst [[$next findITerm SE] getNet]]
  set link   [odb::dbNet_create $block [string map {dff scan} [$inst getName]]]

  join_pin [$inst findITerm CLK] $leaf_net
  join_pin [$inst findITerm SE] $se_net
  join_pin [$inst findITerm SI] $si_net
  [$next findITerm SI] disconnect
  join_pin [$inst findITerm QN] $link
  join_pin [$next findITerm SI] $link
  # the leaf gains a sink, so it stays in the sink lists of later spares
  dict set leaves [$leaf_net getName] [list $leaf_net $leaf_driver $port $gated [concat $sinks [list $inst]]]

  lassign [centre $leaf_driver] dx dy
  puts $report [format "%-16s %-8s %-28s %8.1f  %-28s %s" [$inst getName] $clock_port [$leaf_net getName] \
    [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}] [$next getName] [$si_net getName]]
  lappend dirty $leaf_net $se_net $si_net
}
close $report

# ============================================================================
# Routing
# ============================================================================

global_connect
destroy_wires [lsort -unique $dirty]
global_route -end_incremental
route_touched $level

filler_placement $fill_masters
global_connect

# ============================================================================
# Outputs
# ============================================================================

set touched [touched_cells $before]
record_touched $touched [count_removed $before]
write_round
read_spef -corner SS $round.spef
read_spef -corner FF $round.spef
record_slack after
