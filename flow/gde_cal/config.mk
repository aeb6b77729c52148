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
# logic above it. Its core holds the first full pass's routed cells and
# macros at 54%.
export DIE_AREA  = 0 0 78.192 83.7
export CORE_AREA = 1.08 1.08 77.112 82.62

# routed cells and macros over the core
export GDE_UTILIZATION = 54

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_cal/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/partition_pdn.tcl
# The core is 76.032 um wide, so pairs from 0.7 um end inside it.
export GDE_STRAP_OFFSET     = 0.7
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

# The placed cells fill about 48% of the core before the tree and hold
# repair, so the density stays a little above that.
export PLACE_DENSITY = 0.55
