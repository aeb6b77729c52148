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

# The M5 straps are the supply pins. The top crosses them with its M8 straps
# every 10.8 um or less and lands a via stack at each crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ============================================================================
# Macros
# ============================================================================

# The SRAM supply pins are M4 rails across the whole macro, which the core
# grid's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {2.0 2.0 2.0 2.0}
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
