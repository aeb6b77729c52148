# ----------------------------------------------------------------------------
# partition_pdn.tcl : partition power grid, M1 to M5
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M5 straps are the supply pins. The top's M8 rows cross them every
# 2.7 um, the two rails alternating, and land a via stack at each crossing
# of a strap with a row of its own net (specification, power section).
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first pair's offset keeps every strap whole inside the core, because a
# strap clipped at the core's edge over a macro took a V4 via whose 0.096 um
# M4 pad breaks the M4 width table.
set strap_offset $::env(GDE_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.6 -pitch 5.4 -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ============================================================================
# Macros
# ============================================================================

# The SRAM supply pins are M4 rails across the whole macro, which the core
# grid's M5 straps cross. Over each macro's column a second set of straps
# sits halfway between the first, so that a macro's current reaches a strap
# within 1.35 um along its rails and leaves on twice the straps.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[[$block getCoreArea] xMin] / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set left  [expr {[[$inst getBBox] xMin] / $dbu - $core_left}]
  set right [expr {[[$inst getBBox] xMax] / $dbu - $core_left}]
  set core_width [expr {[[$block getCoreArea] dx] / $dbu}]
  set half_offset [expr {$strap_offset + 2.7}]
  set first [expr {int(ceil(($left - 1.104 - $half_offset) / 5.4 - 1e-6))}]
  set last  [expr {int(floor((min($right, $core_width - 1.356) - $half_offset) / 5.4 + 1e-6))}]
  if {$last < $first} {
    error "no strap pair fits over [$inst getName]"
  }
  add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.6 -pitch 5.4 \
    -offset [format %.3f [expr {$half_offset + 5.4 * $first}]] -number_of_straps [expr {$last - $first + 1}]
}

# The halo follows the rows' halo around the macros (MACRO_ROWS_HALO_X and _Y).
set macro_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# ============================================================================
# Pin faces
# ============================================================================

# The keep-outs in front of the macros' pins are made here, once the tap
# cells at the row ends stand, so that they can stay outside.
source $::env(GDE_ROOT)/flow/util.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    pin_face_keepout $inst
  }
}
