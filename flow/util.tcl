# ----------------------------------------------------------------------------
# util.tcl : lookups shared by the floorplan scripts
# ----------------------------------------------------------------------------

# the one macro whose instance name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# width and height of an instance's master in um
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# core edges in um: left bottom right top
proc core_edges {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
       [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]
}

# port names that match the patterns, for pin constraints
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# place_macro moves a macro up onto the 48 nm grid of the M4 tracks that its
# pins use, so a macro against the north edge goes to the grid line below.
proc grid_below {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# Cells stay 4.5 um clear of a macro's pin face, more than twice the halo,
# because the detailed router could not reach the pins of the delay line's
# write mask through the hold buffers that filled the rows beyond the halo.
# The row ends' fixed tap cells stay outside the blockage.
proc pin_face_keepout {macro} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$macro getBBox]
  set depth [expr {round(4.5 * $dbu)}]
  set east [expr {[$macro getOrient] in {MY FN}}]
  if {$east} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    if {$east} {
      set x0 [expr {max($x0, [$cell xMax])}]
    } else {
      set x1 [expr {min($x1, [$cell xMin])}]
    }
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# A macro's M4 pins are 24 nm squares on its pin face. An M5 track over a pin
# draws the router into a via on it, which collides with the macro's M4
# rails 48 nm inside, so the pins are set midway between the M5 tracks
# (48 nm pitch, 12 nm offset). The macro moves by less than 48 nm, away from
# the core edge that it stands against.
proc pins_between_tracks {x width face} {
  set pin [expr {$face eq "east" ? $x + $width - 0.024 : $x}]
  set offset [expr {fmod($pin - 0.024 + 0.048 * 1000, 0.048)}]
  if {$offset < 1e-6 || $offset > 0.048 - 1e-6} {
    return $x
  }
  if {$face eq "east"} {
    return [expr {$x + 0.048 - $offset}]
  }
  return [expr {$x - $offset}]
}
