# ----------------------------------------------------------------------------
# config.mk : calibration engine layout settings
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gde_cal
export DESIGN_NICKNAME = gde_cal
export PLATFORM        = asap7
export GDE_MACROS      = fakeram7_256x32 fakeram_32x46

include $(GDE_ROOT)/flow/common.mk

# ============================================================================
# Floorplan
# ============================================================================

# The engine stands at the south of the centre column, with the top's own
# logic above it. Its outline follows from the first synthesis.
export DIE_AREA  = 0 0 75.06 78.3
export CORE_AREA = 1.08 1.08 73.98 77.22

# placed cells and macros over the core
export GDE_UTILIZATION = 54

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_cal/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/partition_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(GDE_ROOT)/flow/gde_cal/pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ============================================================================
# Scan
# ============================================================================

export GDE_SCAN_CHAINS = 0:dfe_clk 1:dfe_clk 2:dfe_clk 3:dfe_clk

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62
