# ----------------------------------------------------------------------------
# rows.tcl : rows restored beside the tone table's ends
# ----------------------------------------------------------------------------

# The tone table fills all but 1.7 um of the core's height, and the tap step
# cuts every row in its column, even the rows clear of it and its halo. The
# M5 straps over it then meet no rail, and its supply pins are cut off from
# the grid. Each row whose first segment starts east of the core's edge gets
# back the missing stretch where no macro and its halo stand, so that the
# rails cross those straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core_left [[$block getCoreArea] xMin]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set first [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $first $y] || [$box xMin] < [[[dict get $first $y] getBBox] xMin]} {
    dict set first $y $row
  }
}

set restored 0
dict for {y row} $first {
  set box [$row getBBox]
  if {[$box xMin] <= $core_left} {
    continue
  }
  set clear 1
  foreach macro $macros {
    if {[$macro xMin] < [$box xMin] && [$macro yMin] - $halo_y < [$box yMax] && [$macro yMax] + $halo_y > $y} {
      set clear 0
    }
  }
  if {!$clear} {
    continue
  }
  set site  [$row getSite]
  set width [$site getWidth]
  set count [expr {([$box xMin] - $core_left) / $width}]
  odb::dbRow_create $block [$row getName]_west $site $core_left $y [$row getOrient] HORIZONTAL $count $width
  incr restored
}
puts "rows: $restored rows restored west of the first segments"
