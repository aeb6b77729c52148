# ----------------------------------------------------------------------------
# pdn.tcl : top level power grid, M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5 straps serve the top's own cells in the channels and above the
# engine. The mesh runs on M8 and M9 over everything, both rails alternating
# every 2.7 um. The M8 rows sit at fixed places in each partition (VDD
# 0.81 um and VSS 3.51 um above its origin, then every 5.4 um), where the
# partitions' drop is judged, and land on the partitions' M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.43 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.43 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 cuts of the stack need 45 nm spacing, which the default arrays break.
# At most six rows of cuts keep the stack's M6 pads 0.44 um tall, under the
# 0.64 um limit on M6 width, where a full array under a 1.6 um M8 strap gave
# 1.54 um pads.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M5 straps are its supply pins, reached from the mesh's M8
# straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {gde_slice gde_cal} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
