# ----------------------------------------------------------------------------
# macros.tcl : calibration engine macro placement
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

lassign [core_edges] core_left core_bottom core_right core_top

# ============================================================================
# Tone table
# ============================================================================

# West edge, south half, beside the correlator that reads it for every
# loopback sample. Its pins lie on its west side, so it is mirrored to face
# the logic.
set tone_table [find_macro *u_tone_table*]
lassign [master_size $tone_table] width height
place_macro -macro_name [$tone_table getName] \
  -location [list [pins_between_tracks $core_left $width east] $core_bottom] \
  -orientation MY

# ============================================================================
# State SRAM
# ============================================================================

# East edge, north half, beside the tracking loop and the split that feed the
# estimate pins on the north edge.
set track_state [find_macro *u_track_state*]
lassign [master_size $track_state] width height
place_macro -macro_name [$track_state getName] \
  -location [list [pins_between_tracks [expr {$core_right - $width}] $width west] [grid_below [expr {$core_top - $height}]]] \
  -orientation R0

foreach macro [list $tone_table $track_state] {
  $macro setPlacementStatus FIRM
}
