# ----------------------------------------------------------------------------
# config.mk : calibration engine in the compact derivative's wide outline
# ----------------------------------------------------------------------------

export DESIGN_NAME     = gde_cal
export DESIGN_NICKNAME = gde_cal
export PLATFORM        = asap7
export GDE_MACROS      = fakeram7_256x32 fakeram_32x46

include $(GDE_ROOT)/flow/common.mk

# The derivative is built 20 ps under its 870 ps sign-off period.
export GDE_DFE_PERIOD_PS = 850

# ============================================================================
# Floorplan
# ============================================================================

# A strip under slices 0 and 1, as tall as the tone table and the 5.4 um
# landing pitch allow. Revision D's cells and spares fill 54.1 to 54.5% of
# the core.
export DIE_AREA  = 0 0 144.018 45.9
export CORE_AREA = 1.08 1.08 142.938 44.82

export GDE_UTILIZATION = 54

# One row of halo above and below the macros, so that rows remain over and
# under the tone table
export MACRO_ROWS_HALO_Y = 0.27

export MACRO_PLACEMENT_TCL  = $(GDE_ROOT)/flow/gde_cal_wide/macros.tcl
export PDN_TCL              = $(GDE_ROOT)/flow/gde_cal_wide/pdn.tcl
# The core is 141.858 um wide, so pairs from 0.7 um end inside it.
export GDE_STRAP_OFFSET     = 0.7
export PRE_IO_PLACEMENT_TCL = $(GDE_ROOT)/flow/gde_cal_wide/pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ============================================================================
# Scan
# ============================================================================

export GDE_SCAN_CHAINS = 0:dfe_clk 1:dfe_clk 2:dfe_clk 3:dfe_clk

# ============================================================================
# Clock tree
# ============================================================================

# The wide tree comes out 12 ps faster routed than estimated, as the base's,
# and its root pads of BUFx4 (24 ps a step) left the routed sinks at 268 to
# 302 ps. BUFx2 pads, about 18 ps a step, land the mean nearer the centre.
export GDE_CLOCK_PAD_CELL = BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.55
