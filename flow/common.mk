# ----------------------------------------------------------------------------
# common.mk : layout settings shared by every level
# ----------------------------------------------------------------------------

export GDE_ROOT
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(GDE_ROOT)/constraints/$(DESIGN_NAME).sdc

# The hooks read the constraints again after the scan swap and the tree, when
# the flow no longer gives SDC_FILE.
export GDE_SDC       = $(SDC_FILE)

# The base is built for the later stepping's period, and signed off at 930 ps.
export GDE_DFE_PERIOD_PS = 893

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

GDE_MACRO_LIBS  = $(foreach macro,$(GDE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(GDE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(GDE_MACRO_LIBS) $(GDE_SLOW_BLOCK_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(GDE_MACRO_LIBS) $(GDE_FAST_BLOCK_LIBS)

# The register file ships without a layout.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Floorplan
# ============================================================================

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(GDE_ROOT)/flow/scan_swap.tcl

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GDE_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(GDE_ROOT)/flow/port_buffers.tcl
export POST_RESIZE_TCL               = $(GDE_ROOT)/flow/post_resize.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(GDE_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(GDE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# A partition's sinks sit 270 to 330 ps behind its clock pin at SS. The
# tree builder gives about 200, and post_cts.tcl pads the root up to the
# window's centre. The aim lies 15 ps above the centre because the routed,
# extracted tree came out 10 to 18 ps faster than the estimate at the tree.
export GDE_CLOCK_SINKS     ?= registers
export GDE_CLOCK_TARGET_PS ?= 315
export GDE_CLOCK_PAD_CELL  ?= BUFx4_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Every level routed clean within 10 iterations, so a run that still has
# violations after 24 is stopped rather than left to grind.
export DETAILED_ROUTE_END_ITERATION = 24
