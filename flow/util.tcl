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
