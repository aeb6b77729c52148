# ----------------------------------------------------------------------------
# macros.tcl : panel slice macro placement
# ----------------------------------------------------------------------------

source $::env(GDE_ROOT)/flow/util.tcl

lassign [core_edges] core_left core_bottom core_right core_top

# ============================================================================
# Sine table
# ============================================================================

# West edge, north half, next to the fronthaul pins and the rotator. Its pins
# lie on its west side, so it is mirrored to face the logic.
set sine_table [find_macro *u_sine_table*]
lassign [master_size $sine_table] width height
place_macro -macro_name [$sine_table getName] \
  -location [list [pins_between_tracks $core_left $width east] [grid_below [expr {$core_top - $height}]]] \
  -orientation MY

# ============================================================================
# Delay line
# ============================================================================

# East edge, north half, under the iFFT input pins, with the Farrow filter
# south of it toward the CFR pins.
set delay_line [find_macro *u_delay_line*]
lassign [master_size $delay_line] width height
place_macro -macro_name [$delay_line getName] \
  -location [list [pins_between_tracks [expr {$core_right - $width}] $width west] [grid_below [expr {$core_top - $height}]]] \
  -orientation R0

foreach macro [list $sine_table $delay_line] {
  $macro setPlacementStatus FIRM
}
