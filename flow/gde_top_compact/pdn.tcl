# ----------------------------------------------------------------------------
# pdn.tcl : compact top power grid, M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# As the base's grid: rails and M5 straps for the top's own cells, and the
# M8 and M9 mesh over everything. The M8 rows lie at VDD 0.81 um and VSS
# 3.51 um above every partition's origin, then every 5.4 um, since each
# origin lies 8.1 um plus a multiple of 5.4 um above the die's.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.43 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.43 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 cuts need 45 nm spacing, and six rows of cuts keep the stack's M6 pads
# under the M6 width limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# every hardened block that the design holds, found by query
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $masters] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
