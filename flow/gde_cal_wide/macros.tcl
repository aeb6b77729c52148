# ----------------------------------------------------------------------------
# macros.tcl : wide engine macro placement
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

lassign [core_edges] core_left core_bottom core_right core_top

# ============================================================================
# Tone table
# ============================================================================

# West end, beside the correlator that reads it for every loopback sample.
# It is mirrored so that its pins face east into the logic. It fills all but
# 1.7 um of the core's height, so it stands three rows up: the rows left
# below and above it carry the rails that join the M5 straps over it to the
# rest of the grid.
set tone_table [find_macro *u_tone_table*]
lassign [master_size $tone_table] width height
place_macro -macro_name [$tone_table getName] \
  -location [list [pins_between_tracks $core_left $width east] [grid_below [expr {$core_bottom + 3 * 0.27}]]] \
  -orientation MY

# ============================================================================
# State SRAM
# ============================================================================

# Against the north edge at two thirds of the width, between the loop that
# reads and writes it and the split, which leave the engine on the east
# edge. No macro stands against the east edge, whose pins face the top's own
# logic. Its pins face west toward the loop.
set track_state [find_macro *u_track_state*]
lassign [master_size $track_state] width height
set left [expr {$core_left + 0.66 * ($core_right - $core_left)}]
place_macro -macro_name [$track_state getName] \
  -location [list [pins_between_tracks $left $width west] [grid_below [expr {$core_top - $height}]]] \
  -orientation R0

foreach macro [list $tone_table $track_state] {
  $macro setPlacementStatus FIRM
}
