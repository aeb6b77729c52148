# ----------------------------------------------------------------------------
# macros.tcl : top level partition placement
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

set channel $::env(GDE_CHANNEL)

# ============================================================================
# Columns, west to east
# ============================================================================

# Every slice spans the die's height between the edge channels. The engine
# stands at the south of the centre column, next to the loopback and APB pins,
# and the top's own logic fills the column above it.
set x $channel
foreach pattern {*u_slice0* *u_slice1* *u_cal* *u_slice2* *u_slice3*} {
  set partition [find_macro $pattern]
  place_macro -macro_name [$partition getName] -location [list $x $channel] -orientation R0
  $partition setPlacementStatus FIRM
  lassign [master_size $partition] width height
  set x [expr {$x + $width + $channel}]
}
