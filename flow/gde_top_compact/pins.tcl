# ----------------------------------------------------------------------------
# pins.tcl : compact top pin places, from the partitions' pins
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# top ports wired straight to a partition's pins that match a pattern
proc ports_of {inst pattern} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend names [$bterm getName]
    }
  }
  lsort -unique $names
}

# least and greatest pin centre, in um along x or y, of a partition's pins
# that match a pattern
proc pin_span {inst pattern axis} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set low  [expr {min($low, $centre / $dbu)}]
    set high [expr {max($high, $centre / $dbu)}]
  }
  if {$low == inf} {
    error "no pin of [$inst getName] matches $pattern"
  }
  list $low $high
}

proc constrain {side low high names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side $low $high] -pin_names $names
}

set slices {}
foreach index {0 1 2 3} {
  lappend slices [find_macro *u_slice$index*]
}
set engine [find_macro *u_cal*]

# ============================================================================
# West: fronthaul
# ============================================================================

# Each slice's lane runs west to east on M6 at the height of the slices'
# fronthaul pins. Slice 0's pins stand at that height, slice 1's in the band
# above it, slices 2 and 3 in the bands below, so that the lanes to the
# farther slices need the fewest jogs.
lassign [pin_span [lindex $slices 0] fh_* y] low high
set band [expr {$high - $low}]
foreach index {0 1 2 3} offset {0 1 -1 -2} {
  set bottom [expr {$low + $offset * $band}]
  constrain left $bottom [expr {$bottom + $band}] [ports_of [lindex $slices $index] fh_*]
}

# the frame strobe, toward the strip where the sequencer and engine read it
set_io_pin_constraint -region left:* -pin_names [port_names fh_frame_strobe]

# ============================================================================
# North: iFFT
# ============================================================================

# over each slice's own iFFT pins
foreach slice $slices {
  lassign [pin_span $slice ifft_* x] low high
  constrain top $low $high [ports_of $slice ifft_*]
}

# ============================================================================
# East: CFR
# ============================================================================

# the lanes leave at the heights of slice 3's CFR pins
lassign [pin_span [lindex $slices 3] cfr_* y] low high
constrain right $low $high [port_names cfr_*]

# ============================================================================
# South: loopback, clock, test and APB
# ============================================================================

# loopback under the engine's loopback pins
lassign [pin_span $engine lb_* x] low high
constrain bottom [expr {$low - 2}] [expr {$high + 2}] [port_names lb_*]

# dfe_clk between the engine and the top's own logic, beside the engine's
# clock pin
set engine_east [expr {[[$engine getBBox] xMax] / $dbu}]
constrain bottom $engine_east [expr {$engine_east + $::env(GDE_CHANNEL)}] [port_names dfe_clk]

# resets, test and scan in the strip's western half, APB in its eastern
# half, where the bridge stands
set slice2_west [expr {[[[lindex $slices 2] getBBox] xMin] / $dbu}]
set slice3_west [expr {[[[lindex $slices 3] getBBox] xMin] / $dbu}]
set die_east [expr {[[$block getDieArea] xMax] / $dbu}]
constrain bottom $slice2_west $slice3_west [port_names {dfe_rst_n test_mode scan_en scan_in* scan_out*}]
constrain bottom $slice3_west [expr {$die_east - 2}] [port_names {apb_*}]
