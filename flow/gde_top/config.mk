# ----------------------------------------------------------------------------
# config.mk : top level layout settings
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gde_top
export DESIGN_NICKNAME = gde_top
export PLATFORM        = asap7
export GDE_MACROS      =

# The partitions enter as blocks, with the LEF and timing views written from
# their final databases, and their GDS is merged into the top's.
export ADDITIONAL_LEFS     = $(GDE_OUT)/gde_slice/gde_slice.lef $(GDE_OUT)/gde_cal/gde_cal.lef
export ADDITIONAL_GDS      = $(GDE_OUT)/gde_slice/results/asap7/gde_slice/base/6_final.gds \
                             $(GDE_OUT)/gde_cal/results/asap7/gde_cal/base/6_final.gds
export GDE_SLOW_BLOCK_LIBS = $(GDE_OUT)/gde_slice/gde_slice_slow.lib $(GDE_OUT)/gde_cal/gde_cal_slow.lib
export GDE_FAST_BLOCK_LIBS = $(GDE_OUT)/gde_slice/gde_slice_fast.lib $(GDE_OUT)/gde_cal/gde_cal_fast.lib

# The top's tree reaches each partition pin 225 to 265 ps after the top pin,
# and its own registers 495 to 595 ps after it. Both aims lie above their
# window's centre because the routed tree came out 12 to 28 ps faster than
# the estimate at the tree.
export GDE_CLOCK_SINKS              = partitions
export GDE_CLOCK_TARGET_PS          = 262
export GDE_CLOCK_REGISTER_TARGET_PS = 570

include $(GDE_ROOT)/flow/common.mk

# ============================================================================
# Floorplan
# ============================================================================

# Five columns of 8.1 um channels: slice 0, slice 1, the centre column with
# the engine at the south, slice 2 and slice 3.
export DIE_AREA  = 0 0 406.296 160.92
export CORE_AREA = 1.08 1.08 405.216 159.84

export GDE_CHANNEL = 8.1

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_top/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/gde_top/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(GDE_ROOT)/flow/gde_top/pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M6
export IO_PLACER_V       = M7

export LAYER_PARASITICS_FILE = $(GDE_ROOT)/flow/gde_top/wire_rc.tcl

# The platform gives M8 and M9 no resistance, which the final report's drop
# analysis needs.
export PRE_FINAL_REPORT_TCL = $(GDE_ROOT)/flow/gde_top/layer_rc.tcl

# ============================================================================
# Scan
# ============================================================================

# Chains 20 to 23 are the top's own; 0 to 19 pass through the partitions.
export GDE_SCAN_CHAINS = 20:dfe_clk 21:dfe_clk 22:dfe_clk 23:apb_clk

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.55
