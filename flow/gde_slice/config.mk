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

# The slice spans the top's height less its two edge channels. Its core holds
# the first full pass's routed cells and macros at 53%.
export DIE_AREA  = 0 0 69.876 144.72
export CORE_AREA = 1.08 1.08 68.796 143.64

# routed cells and macros over the core
export GDE_UTILIZATION = 53

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_slice/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/partition_pdn.tcl
export GDE_STRAP_OFFSET     = 0.3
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

# The placed cells fill about 48% of the core before the tree and hold
# repair, so the density stays a little above that.
export PLACE_DENSITY = 0.57
