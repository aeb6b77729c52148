# ----------------------------------------------------------------------------
# macros.tcl : compact top partition placement
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

set channel $::env(GDE_CHANNEL)

# ============================================================================
# Strip
# ============================================================================

# The engine stands in the south-west corner, one channel in from both
# edges, under slices 0 and 1.
set engine [find_macro *u_cal*]
lassign [master_size $engine] engine_width engine_height
place_macro -macro_name [$engine getName] -location [list $channel $channel] -orientation R0
$engine setPlacementStatus FIRM

# ============================================================================
# Slices
# ============================================================================

# West to east along the north edge, one channel above the strip and one
# below the die's edge
set y [expr {$channel + $engine_height + $channel}]
set x $channel
foreach index {0 1 2 3} {
  set slice [find_macro *u_slice$index*]
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation R0
  $slice setPlacementStatus FIRM
  lassign [master_size $slice] width height
  set x [expr {$x + $width + $channel}]
}
