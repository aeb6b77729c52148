# ----------------------------------------------------------------------------
# config.mk : compact derivative top level layout settings
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gde_top
export DESIGN_NICKNAME = gde_top
export PLATFORM        = asap7
export GDE_MACROS      =

# Revision D's slices and the wide engine enter as blocks, by the views under
# GDE_PARTS (one folder a master), and their GDS is merged into the top's.
export ADDITIONAL_LEFS     = $(GDE_PARTS)/gde_slice/gde_slice.lef $(GDE_PARTS)/gde_cal/gde_cal.lef
export ADDITIONAL_GDS      = $(GDE_PARTS)/gde_slice/results/asap7/gde_slice/base/6_final.gds \
                             $(GDE_PARTS)/gde_cal/results/asap7/gde_cal/base/6_final.gds
export GDE_SLOW_BLOCK_LIBS = $(GDE_PARTS)/gde_slice/gde_slice_slow.lib $(GDE_PARTS)/gde_cal/gde_cal_slow.lib
export GDE_FAST_BLOCK_LIBS = $(GDE_PARTS)/gde_slice/gde_slice_fast.lib $(GDE_PARTS)/gde_cal/gde_cal_fast.lib

# The top's tree reaches each partition pin 225 to 265 ps after the top pin,
# and its own registers 495 to 595 ps after it. Root pads of BUFx4 step by
# 24 ps, and with the tree 15 ps faster routed than estimated they put the
# partition pins at 253 to 263 ps (seven pads) or 229 to 238 ps (six), each
# within 5 ps of an edge. Pads of BUFx2 step by about 18 ps, and the aim lies
# 10 ps under the base's.
export GDE_CLOCK_SINKS              = partitions
export GDE_CLOCK_TARGET_PS          = 252
export GDE_CLOCK_REGISTER_TARGET_PS = 570
export GDE_CLOCK_PAD_CELL           = BUFx2_ASAP7_75t_L

include $(GDE_ROOT)/flow/common.mk

# The derivative is built 20 ps under its 870 ps sign-off period.
export GDE_DFE_PERIOD_PS = 850

# ============================================================================
# Floorplan
# ============================================================================

# Four slices in a row along the north edge over a strip that holds the
# engine under slices 0 and 1 and the top's own logic under slices 2 and 3,
# with 8.1 um channels. Every partition's origin lies on the 5.4 um landing
# pitch above the die's origin.
export DIE_AREA  = 0 0 320.004 214.92
export CORE_AREA = 1.08 1.08 318.924 213.84

export GDE_CHANNEL = 8.1

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_top_compact/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/gde_top_compact/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(GDE_ROOT)/flow/gde_top_compact/pins.tcl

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
