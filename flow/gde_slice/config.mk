# ----------------------------------------------------------------------------
# config.mk : panel slice layout settings
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gde_slice
export DESIGN_NICKNAME = gde_slice
export PLATFORM        = asap7

export GDE_MACROS = fakeram7_256x32 fakeregfile_128x64

include $(GDE_ROOT)/flow/common.mk

# ============================================================================
# Floorplan
# ============================================================================

# The slice spans the top's height less its two edge channels, and its width
# follows from the first synthesis.
export DIE_AREA  = 0 0 66.69 139.32
export CORE_AREA = 1.08 1.08 65.61 138.24

# placed cells and macros over the core
export GDE_UTILIZATION = 53

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_slice/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/partition_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(GDE_ROOT)/flow/gde_slice/pins.tcl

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
