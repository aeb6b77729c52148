# ----------------------------------------------------------------------------
# Makefile : synthesis, placement and checks of every level
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD     ?= build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

ROOT       := $(abspath .)
OUT        := $(abspath $(BUILD))
PARTITIONS := gde_slice gde_cal
LEVELS     := $(PARTITIONS) gde_top

include tools/tools.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

.PHONY: all synth place route final early check-floorplan check-floorplan-bad equiv ci clean
all: place

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, LVT and SLVT; standard cells first, since the first library
# sets the units
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram_32x46,$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)

# RTL of a level, as its design file lists it
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
design_rtl   = $(filter-out rtl/models/%,$(call design_files,$(1)))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(foreach level,$(LEVELS),synth-$(level))

gde_slice_RESETS = dfe_rst_n
gde_cal_RESETS   = dfe_rst_n
gde_top_RESETS   = dfe_rst_n apb_rst_n
gde_top_BOXES    = gde_slice gde_cal

define synth_level
.PHONY: synth-$(1)
synth-$(1): $(OUT)/$(1)/synth/$(1).v

$(OUT)/$(1)/synth/$(1).v: designs/$(1).json constraints/$(1).sdc tools/synth.tcl $$(call design_rtl,$(1))
	@mkdir -p $$(@D)
	GDE_SYNTH_TOP=$(1) GDE_SYNTH_OUT=$$(@D) GDE_SYNTH_THREADS=$(THREADS) \
	GDE_SYNTH_RTL='$$(addprefix $(ROOT)/,$$(call design_rtl,$(1)))' \
	GDE_SYNTH_BOXES='$$($(1)_BOXES)' GDE_SYNTH_RESETS='$$($(1)_RESETS)' \
	GDE_SYNTH_LIBS='$$(SYNTH_LIBS)' GDE_SYNTH_LEFS='$$(SYNTH_LEFS)' \
	GDE_SYNTH_SDC=$(ROOT)/constraints/$(1).sdc GDE_DFE_PERIOD_PS=893 \
	$$(call synth_run,$(1),$$(@D))
	$(PYTHON) scripts/check_size.py $$@ $(1) | tee $$(@D)/size.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# ============================================================================
# Placement
# ============================================================================

place: $(foreach level,$(LEVELS),place-$(level))

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow on the synthesized netlist, one step at a time: its steps
# share files, so they must not run side by side under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk GDE_ROOT=$(ROOT) GDE_OUT=$(OUT) \
  WORK_HOME=$(OUT)/$(1) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(OUT)/$(1)/synth/$(1).v \
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE)'

results = $(OUT)/$(1)/results/asap7/$(1)/base

# the layout scripts of flow/ run in the level's build folder
in_level = cd $(OUT)/$(1) && GDE_LEVEL=$(1) GDE_RESULTS=$(call results,$(1)) GDE_ROOT=$(ROOT) \
  GDE_OUT=$(OUT) FLOW_HOME=$(FLOW_HOME)

# Scripts of the tree redo the steps from the tree on, and the scripts that
# the floorplan and placement steps source redo the level. Reports, checks
# and views redo nothing.
ROUTE_SCRIPTS = flow/pre_cts.tcl flow/post_cts.tcl
FLOW_SCRIPTS  = flow/common.mk flow/util.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
                flow/port_buffers.tcl flow/post_resize.tcl flow/partition_pdn.tcl flow/check_gp.tcl \
                flow/libraries.tcl

# through the first global placement, as CI runs it
GP_STEPS    = do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
              do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

define place_level
.PHONY: gp-$(1) place-$(1) report-$(1) picture-$(1)
gp-$(1): $(OUT)/$(1)/gp.done
place-$(1): $(OUT)/$(1)/$(1)_placed.def $(OUT)/$(1)/report.txt $(OUT)/$(1)/$(1)_placed.png

$(OUT)/$(1)/gp.done: $(OUT)/$(1)/synth/$(1).v $(FLOW_SCRIPTS) $$(wildcard flow/$(1)/*) constraints/$(1).sdc
	$$(call orfs,$(1)) $(GP_STEPS)
	$$(call in_level,$(1)) $(PNR_CHECK) $(ROOT)/tools/check_gp.tcl > check_gp.log 2>&1 || (tail -20 check_gp.log; exit 1)
	$$(call in_level,$(1)) GDE_STAGE=3_3_place_gp GDE_NAME=gp \
	  $(PNR_RUN) $(ROOT)/flow/export.tcl > export_gp.log 2>&1 || (tail -20 export_gp.log; exit 1)
	touch $$@

$(OUT)/$(1)/$(1)_placed.def: $(OUT)/$(1)/gp.done
	$$(call orfs,$(1)) $(PLACE_STEPS)
	$$(call in_level,$(1)) $(PNR_RUN) $(ROOT)/flow/export.tcl > export.log 2>&1 || (tail -20 export.log; exit 1)

report-$(1): $(OUT)/$(1)/report.txt
$(OUT)/$(1)/report.txt: $(OUT)/$(1)/$(1)_placed.def flow/report_place.tcl
	$$(call in_level,$(1)) $(PNR_RUN) $(ROOT)/flow/report_place.tcl > report.log 2>&1 || (tail -20 report.log; exit 1)
	cat $$@

picture-$(1): $(OUT)/$(1)/$(1)_placed.png
$(OUT)/$(1)/$(1)_placed.png: $(OUT)/$(1)/$(1)_placed.def flow/picture.tcl
	$$(call in_level,$(1)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > picture.log 2>&1 || (tail -20 picture.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call place_level,$(level))))

# ============================================================================
# Clock tree, routing and final layout
# ============================================================================

route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))

# $(call stage_report,level,stage): setup at SS and hold at FF, each corner in
# a session of its own
stage_report = for corner in SS FF; do \
    ($(call in_level,$(1)) GDE_STAGE=$(2) GDE_CORNER=$$corner \
      $(PNR_RUN) $(ROOT)/flow/report_stage.tcl > report_$(2)_$$corner.log 2>&1) || \
    { tail -20 $(OUT)/$(1)/report_$(2)_$$corner.log; exit 1; }; \
  done; cat $(OUT)/$(1)/report_$(2)_SS.txt $(OUT)/$(1)/report_$(2)_FF.txt

# $(call clock_check,level,stage): insertion delay and skew against the window
clock_check = $(call in_level,$(1)) GDE_STAGE=$(2) \
  $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(2).log 2>&1 || { tail -12 clock_$(2).log; exit 1; }; \
  cat $(OUT)/$(1)/clock_$(2).txt

# $(call export_stage,level,stage,name): DEF, netlist and scan chains
export_stage = $(call in_level,$(1)) GDE_STAGE=$(2) GDE_NAME=$(3) \
  $(PNR_RUN) $(ROOT)/flow/export.tcl > export_$(3).log 2>&1 || (tail -20 export_$(3).log; exit 1)

# $(call draw,level,name): picture of an exported DEF
draw = $(call in_level,$(1)) GDE_NAME=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > picture_$(2).log 2>&1 || (tail -20 picture_$(2).log; exit 1)

define route_level
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(OUT)/$(1)/$(1)_cts.def
grt-$(1): $(OUT)/$(1)/grt.done
route-$(1): $(OUT)/$(1)/$(1)_route.def
final-$(1): $(OUT)/$(1)/$(1)_final.def

# The tree, its root padding and the repair after it. The clock check here
# reads estimates, about 10 to 15 ps slower than the routed tree, so only the
# routed and final checks stop the run.
$(OUT)/$(1)/$(1)_cts.def: $(OUT)/$(1)/$(1)_placed.def $(ROUTE_SCRIPTS)
	$$(call orfs,$(1)) do-cts
	$$(call export_stage,$(1),4_cts,cts)
	$$(call stage_report,$(1),4_cts)
	-$$(call clock_check,$(1),4_cts)

# Global routing stops on overflow. The judgement reads its slack too, so
# that a run far from closing never reaches the detailed router.
$(OUT)/$(1)/grt.done: $(OUT)/$(1)/$(1)_cts.def $(GRT_CHECK)
	$$(call orfs,$(1)) do-5_1_grt
	$$(call stage_report,$(1),5_1_grt)
	$$(call grt_check,$(OUT)/$(1)/logs/asap7/$(1)/base/5_1_grt.log,$(OUT)/$(1)/report_5_1_grt)
	touch $$@

# The detailed router must end clean.
$(OUT)/$(1)/$(1)_route.def: $(OUT)/$(1)/grt.done
	$$(call orfs,$(1)) do-5_2_route
	$$(call route_check,$(OUT)/$(1)/logs/asap7/$(1)/base/5_2_route.log)
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call export_stage,$(1),5_route,route)
	$$(call clock_check,$(1),5_route)

# Final report, GDS with the register file's empty layout allowed, and the
# DEF and netlist for sign-off
$(OUT)/$(1)/$(1)_final.def: $(OUT)/$(1)/$(1)_route.def
	$$(call orfs,$(1)) do-finish do-gds
	$$(call export_stage,$(1),6_final,final)
	$$(call stage_report,$(1),6_final)
	$$(call clock_check,$(1),6_final)
	$$(call draw,$(1),final)
endef
$(foreach level,$(LEVELS),$(eval $(call route_level,$(level))))

# The top takes each partition's LEF and timing views from its final layout
# (VIEWS_FROM = final) or, for an early top, from its placement (placed).
VIEWS_FROM ?= final
views_stage = $(if $(filter placed,$(VIEWS_FROM)),3_place,6_final)

define views_partition
.PHONY: views-$(1)
views-$(1): $(OUT)/$(1)/$(1).lef
$(OUT)/$(1)/$(1).lef: $(OUT)/$(1)/$(1)_$(VIEWS_FROM).def flow/write_views.tcl
	for corner in FF TT SS; do \
	  ($$(call in_level,$(1)) GDE_CORNER=$$$$corner GDE_STAGE=$(views_stage) \
	    $(PNR_RUN) $(ROOT)/flow/write_views.tcl > views_$$$$corner.log 2>&1) || { tail -20 $(OUT)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call views_partition,$(level))))

# Hand-off views of both revisions (flow/handoff.mk)
include flow/handoff.mk

$(OUT)/gde_top/gp.done: $(foreach level,$(PARTITIONS),$(OUT)/$(level)/$(level).lef)

# ============================================================================
# Equivalence
# ============================================================================

# A partition's netlist against its RTL, with scan held off and the scan
# outputs taken off both sides. equiv-LEVEL proves the netlist that CI builds
# (the slice's after global placement, the engine's from synthesis), and
# equiv-final-LEVEL revision A's routed netlist, which needs the level's
# final layout. The final proof is the first link from the RTL to revision B.
# The checker refuses links in its path, so it runs in the real folder.
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_inputs,level,netlist,folder): reference, hints, netlist and job
equiv_inputs = rm -rf $(3) && mkdir -p $(3)/in && \
  $(call synth_reference,$(1),$(addprefix $(ROOT)/,$(call design_rtl,$(1))),$(3)/in/reference.v,scan_out,) && \
  cp -r $(OUT)/$(1)/synth/stages $(3)/in/stages && \
  $(PYTHON) scripts/strip_scan.py $(2) $(3)/in/netlist.v && \
  sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SYNTH_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
    $(call equiv_job,$(1)) > $(3)/job.yaml

# $(call equiv_level,name,level,netlist,prerequisite)
define equiv_level
.PHONY: equiv-$(1)
equiv-$(1): $(4)
	$$(call equiv_inputs,$(2),$(3),$(OUT)/equiv/$(1))
	cd $$$$(realpath $(OUT)/equiv/$(1)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	tail -5 $(OUT)/equiv/$(1)/equiv.log
endef
$(eval $(call equiv_level,gde_slice,gde_slice,$(OUT)/gde_slice/gde_slice_gp.v,$(OUT)/gde_slice/gp.done))
$(eval $(call equiv_level,gde_cal,gde_cal,$(OUT)/gde_cal/synth/gde_cal.v,$(OUT)/gde_cal/synth/gde_cal.v))
$(foreach level,$(PARTITIONS),$(eval $(call equiv_level,final-$(level),$(level),$(call results,$(level))/6_final.v,$(call results,$(level))/6_final.v)))

.PHONY: equiv-final equiv-bad
equiv: $(addprefix equiv-,$(PARTITIONS))
equiv-final: $(addprefix equiv-final-,$(PARTITIONS))

# The engine's proof must find one gate changed in its shared multiplier,
# XOR2 to XNOR2. Only a difference found (exit 1) passes, since a refusal, a
# time-out or a crash would say nothing about the proof.
BAD_GATE = --top gde_cal --path 'u_post_mul/g_part[1].u_mul' --cell XOR2 --to XNOR2

equiv-bad: $(OUT)/gde_cal/synth/gde_cal.v
	$(PYTHON) scripts/swap_cell.py $(BAD_GATE) $< $(OUT)/gde_cal/gde_cal_bad.v
	$(call equiv_inputs,gde_cal,$(OUT)/gde_cal/gde_cal_bad.v,$(OUT)/equiv/bad)
	cd $$(realpath $(OUT)/equiv/bad) && { $(EQUIV_RUN) job.yaml > equiv.log 2>&1; test $$? = 1; } || (tail -30 equiv.log; exit 1)
	grep -h "Verdict: NOT-EQUIVALENT" $(OUT)/equiv/bad/equiv.log

# ============================================================================
# Checks
# ============================================================================

# STAGE picks the layout that the checks read: placed, or gp where a level
# has only gone through global placement, as in CI.
STAGE ?= placed

# Early sign-off on the level's DEF, or on its netlist where it has none. The
# top takes its partitions' views where they are placed.
early_input = $(if $(wildcard $(OUT)/$(1)/$(1)_$(STAGE).def),$(OUT)/$(1)/$(1)_$(STAGE).def,$(OUT)/$(1)/synth/$(1).v)
early_views = $(if $(wildcard $(foreach level,$(PARTITIONS),$(OUT)/$(level)/$(level)_slow.lib)),$(OUT),none)

early: $(foreach level,$(LEVELS),early-$(level))

define early_level
.PHONY: early-$(1)
early-$(1): synth-$(1)
	signoff run signoff/$(1).toml -D build=$(OUT) $(if $(filter gde_top,$(1)),-D views=$$(early_views)) \
	  --early $$(call early_input,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# DESIGN names the design of flow/designs.toml whose targets and instance
# map the floorplan, supply, clock, flat timing, lane and drop checks hold:
# the base design unless given. LAYOUT_DESIGN holds another design's layout
# to them, which only the bad-input cases do.
DESIGN        ?= base
LAYOUT_DESIGN ?=
DESIGNS_TABLE ?= $(ROOT)/flow/designs.toml
design_suffix  = $(if $(filter-out base,$(DESIGN)),_$(DESIGN))

# $(call table_args,revision): the table's design on the revision's folders,
# revision A's (the build folder itself) where none is given
table_args = --table $(DESIGNS_TABLE) --design $(DESIGN) $(if $(LAYOUT_DESIGN),--layout $(LAYOUT_DESIGN)) \
  --build $(call revision_out,$(1)) --signoff $(call revision_signoff,$(1)) \
  --parts $(call revision_out,$(call revision_parts,$(1))) \
  --parts-signoff $(call revision_signoff,$(call revision_parts,$(1)))
design_table = $(PYTHON) $(ROOT)/scripts/design_table.py $(call table_args,$(1))

# every level that DESIGN builds itself, or one (check-floorplan-LEVEL)
check-floorplan:
	levels=$$($(call design_table,) levels) || exit 1; \
	for level in $$levels; do \
	  $(PYTHON) scripts/check_floorplan.py $(call table_args,) --level $$level --stage $(STAGE) || exit 1; \
	done

check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $(call table_args,) --level $* --stage $(STAGE)

# The clock check must refuse the slice's routed tree against a window that
# it cannot meet.
.PHONY: check-clock-bad
check-clock-bad: $(OUT)/gde_slice/gde_slice_final.def
	! ($(call in_level,gde_slice) GDE_STAGE=6_final GDE_CLOCK_WINDOW="330 400" \
	  $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_bad.log 2>&1)
	cat $(OUT)/gde_slice/clock_6_final_trial.txt

# Insertion windows of every level of DESIGN, or of one (check-clock-LEVEL),
# on its CLOCK_STAGE database, with the windows and the partitions' folders
# from the table. Each level runs in a folder of its own under CLOCK_DIR,
# once its layout is seen to fit the table's outline and instance map.
CLOCK_STAGE ?= 6_final
CLOCK_DIR   ?= $(OUT)/clock$(design_suffix)

.PHONY: check-clock
check-clock:
	levels=$$($(call design_table,) levels) || exit 1; \
	for level in $$levels; do $(MAKE) --no-print-directory check-clock-$$level || exit 1; done

check-clock-%:
	@mkdir -p $(CLOCK_DIR)/$*
	$(call design_table,) verify $* --stage $(CLOCK_STAGE) | tee $(CLOCK_DIR)/$*/map.txt
	exports=$$($(call design_table,) env $*) || exit 1; eval "$$exports"; \
	cd $(CLOCK_DIR)/$* && GDE_ROOT=$(ROOT) GDE_OUT=$(OUT) FLOW_HOME=$(FLOW_HOME) GDE_STAGE=$(CLOCK_STAGE) \
	  $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(CLOCK_STAGE).log 2>&1 || { tail -12 clock_$(CLOCK_STAGE).log; exit 1; }; \
	cat clock_$(CLOCK_STAGE).txt

# The checker must refuse a placement that breaks the targets.
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --level gde_slice --def tests/cases/gde_slice_bad.def \
	  --config flow/gde_slice/config.mk --scan tests/cases/gde_slice_bad_chains.txt
	! $(PYTHON) scripts/check_floorplan.py --level gde_slice --stage final --def tests/cases/gde_slice_bad.def \
	  --config flow/gde_slice/config.mk --scan tests/cases/gde_slice_bad_chains.txt > $(OUT)/check_floorplan_bad.txt
	grep "FAULT utilization" $(OUT)/check_floorplan_bad.txt

# The compact derivative's layout held to the base design's table must fail
# each check on its outline or its partitions' places. BAD_LAYOUT and
# BAD_HELD swap the two designs. BAD_STAGE picks the layout's DEF and scan
# chain list for the floorplan check: the compact levels trace their chains
# after the spare field, the base levels keep them at final.
BAD_LAYOUT ?= compact
BAD_HELD   ?= base
BAD_STAGE  ?= traced
BAD_DIR    ?= $(OUT)/compact_bad
bad_args    = --table $(DESIGNS_TABLE) --design $(BAD_HELD) --layout $(BAD_LAYOUT) --build $(OUT)
bad_get     = $(PYTHON) scripts/design_table.py $(bad_args) get $(1)
bad_make    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) DESIGN=$(BAD_HELD) LAYOUT_DESIGN=$(BAD_LAYOUT)

.PHONY: checks-compact-bad check-floorplan-compact-bad bumps-compact-bad clock-compact-bad flat-compact-bad lane-compact-bad
.PHONY: drops-compact-bad
checks-compact-bad: check-floorplan-compact-bad bumps-compact-bad clock-compact-bad flat-compact-bad lane-compact-bad \
  drops-compact-bad

check-floorplan-compact-bad:
	@mkdir -p $(BAD_DIR)
	top=$$($(call bad_get,top)) || exit 1; \
	! $(PYTHON) scripts/check_floorplan.py $(bad_args) --level $$top --stage $(BAD_STAGE) > $(BAD_DIR)/floorplan.txt
	grep "FAULT aspect" $(BAD_DIR)/floorplan.txt

bumps-compact-bad:
	@mkdir -p $(BAD_DIR)
	! $(PYTHON) scripts/supply_points.py $(bad_args) --stacks > $(BAD_DIR)/bumps.txt
	grep "FAULT .* overlaps" $(BAD_DIR)/bumps.txt

clock-compact-bad:
	rm -rf $(BAD_DIR)/clock
	top=$$($(call bad_get,top)) && engine=$$($(call bad_get,instance.u_cal.level)) || exit 1; \
	! $(bad_make) check-clock-$$top CLOCK_DIR=$(BAD_DIR)/clock && grep "FAULT .* overlaps" $(BAD_DIR)/clock/$$top/map.txt && \
	! $(bad_make) check-clock-$$engine CLOCK_DIR=$(BAD_DIR)/clock && grep "FAULT outline" $(BAD_DIR)/clock/$$engine/map.txt

flat-compact-bad:
	rm -rf $(BAD_DIR)/flat
	! $(bad_make) flat-timing FLAT_DIR=$(BAD_DIR)/flat
	grep "FAULT .* overlaps" $(BAD_DIR)/flat/map.txt

drops-compact-bad:
	rm -rf $(BAD_DIR)/drop
	! $(bad_make) drop-maps DROP_DIR=$(BAD_DIR)/drop > $(BAD_DIR)/drop.txt 2>&1
	grep "FAULT outline" $(BAD_DIR)/drop.txt
	test ! -e $(BAD_DIR)/drop/gde_cal_drop_VDD.png

lane-compact-bad:
	rm -rf $(BAD_DIR)/lane
	! $(bad_make) fronthaul-lane LANE_DIR=$(BAD_DIR)/lane
	grep "FAULT .* overlaps" $(BAD_DIR)/lane/map.txt

# Scan shift through every chain of every level, on the netlists of STAGE.
# The deliberate cut must fail on the chain that holds it and on no other.
.PHONY: check-scan check-scan-bad
check-scan:
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan.py --build $(OUT) --stage $(STAGE) $(LEVELS)

check-scan-bad:
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan.py --build $(OUT) --stage $(STAGE) --bad

# ============================================================================
# Supply points
# ============================================================================

# Each partition's drop is computed with its supply fed only at its landings,
# the crossings of its M5 supply pins with the top's M8 rows (specification,
# power section), and the top's from its bump array. The landings follow
# from the partition's LEF alone, so a partition is judged before the top is
# routed. The top's final layout must then meet every landing of every
# partition instance with a stack. The partitions, their views and the top
# are those of DESIGN's map; the base design's layouts are made here first,
# another design's by its own targets.
.PHONY: supply-points landings bumps
supply-points: landings bumps

landings: $(if $(filter base,$(DESIGN)),$(foreach level,$(PARTITIONS),$(OUT)/$(level)/$(level).lef))
	$(PYTHON) scripts/supply_points.py $(call table_args,) --landings

bumps: $(if $(filter base,$(DESIGN)),$(OUT)/gde_top/gde_top_final.def)
	$(PYTHON) scripts/supply_points.py $(call table_args,) --stacks --bumps

# ============================================================================
# Whole sign-off
# ============================================================================

# Revision D3 from the RTL: revision D's slice by its path from revision A
# (the base layout, B's and C's ECO rounds and D's spare field, with the
# sign-off runs of A and B whose parasitics the next round starts from), D3's
# engine and top laid out from the RTL with their spare fields, the sign-off
# command on the slice of A, B and D and on D3's two levels, the proofs, and
# the project's checks on D3. Revisions A to D1 and the compact derivative
# are rebuilt by make signoff at release 1.3 (commit 8895fb0), and revision
# D2 at commit 310939b; their scripts stay in eco/ and flow/.
# Steps that do not read each other's results run side by side. A top's run
# starts only when its partition runs have ended, since its levels, power
# and drop checks read their reports. A failing step does not stop the
# others, and the target fails at the end if any step failed. Every layout
# step is made before the runs and proofs that read it start, so that no two
# make calls build one file. SIGNOFF_ARGS goes to every sign-off run: by
# default --record, which writes its figures to runs/signoff.csv, and for a
# release --release, which applies the release bars and compares the figures
# with that record.
SIGNOFF_ARGS ?= --record

# Cores of each sign-off run. Its figures do not depend on them, while the
# layout steps and ECO rounds repeat exactly only at a fixed THREADS.
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff:
	$(MAKE) final-gde_slice
	rm -f $(OUT)/signoff_failed.txt; \
	step() { $(MAKE) --no-print-directory $$1 STAGE=final SIGNOFF_ARGS='$(SIGNOFF_ARGS)' \
	  > $(OUT)/step_$$1.log 2>&1 || echo $$1 >> $(OUT)/signoff_failed.txt; echo "signoff: $$1 ended"; }; \
	{ step signoff-gde_slice; step eco-gde_slice; step signoff-b-gde_slice; step eco-c-gde_slice; \
	  step eco-d-gde_slice; step views-d-gde_slice; step scan-chains-d; } & \
	{ step check-floorplan-gde_slice; step equiv-final-gde_slice; step views-revd3-gde_cal; } & wait; \
	step signoff-d-gde_slice & step signoff-d3-gde_cal & \
	{ step equiv-b-gde_slice; step equiv-c-gde_slice; step equiv-d-gde_slice; step equiv-revd3-gde_cal; } & \
	{ step revd3; step equiv-spares-revd3-gde_cal; step equiv-spares-revd3-gde_top; } & wait; \
	step signoff-d3-gde_top & \
	{ step check-vt-d3; step check-scan-d3; step check-floorplan-d3; step spare-field-d3; } & \
	{ step check-clock-d3; step supply-points-d3; } & wait; \
	step flat-d3 & step exception-cover-d3 & step fronthaul-lane-d3 & wait; \
	if [ -s $(OUT)/signoff_failed.txt ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(OUT)/signoff_failed.txt)"; exit 1; fi

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -D build=$(OUT) $(if $(filter gde_top,$*),-D views=$(OUT)) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(OUT)/signoff/$* \
	  2>&1 | tee $(OUT)/signoff_$*.log

# ============================================================================
# CI
# ============================================================================

# The slice is the main partition: CI takes it through global placement, and
# the other levels through synthesis. The function checks of the three
# levels run side by side, each in a folder of its own, since their mutants
# take most of the time.
ci: model-check xprop check-resets check-resets-bad check-cal-input check-cal-input-bad
	mkdir -p $(OUT)/ci; pids=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -D build=$(OUT) --only lock,design,bench,mutants,coverage \
	    -j $(THREADS) --out $(OUT)/ci/$$level > $(OUT)/ci/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do grep -E "^(PASS|FAIL|ERROR)|^ +(fail|error)|SIGNOFF" $(OUT)/ci/$$level.log; done; \
	exit $$status
	$(MAKE) gp-gde_slice synth-gde_cal synth-gde_top
	$(MAKE) equiv-gde_slice equiv-gde_cal
	$(MAKE) equiv-bad
	$(MAKE) check-floorplan-gde_slice STAGE=gp
	$(MAKE) check-floorplan-bad
	$(MAKE) spare-field-bad
	$(MAKE) early STAGE=gp

# ============================================================================
# Model and four-state checks
# ============================================================================

# The case files are generated, so they must come out of the model as
# committed.
.PHONY: model-check xprop
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_farrow_pkg.py
	git diff --exit-code -- tests/cases rtl/common/gde_farrow_pkg.sv

xprop:
	BUILD=$(OUT) scripts/check_xprop.sh
	BUILD=$(OUT) scripts/check_xprop.sh --bad

# ============================================================================
# Reset stages
# ============================================================================

# The top's RTL in func mode, partitions and macros as black boxes. The
# bridge needs two stages after an apb_clk synchronizer, so that a first
# stage that goes metastable on the assertion resolves before it is read.
RESET_CHECK = $(PYTHON) scripts/check_resets.py --design designs/gde_top.json --resets $(gde_top_RESETS) \
  --partitions $(gde_top_BOXES) --tie test_mode=0 --stages apb_clk=2

.PHONY: check-resets check-resets-bad
check-resets:
	$(RESET_CHECK) --out $(OUT)/resets

# The check must fail on the reset control without the APB reset stages and
# on one with a single stage.
check-resets-bad:
	@output=$$($(RESET_CHECK) --out $(OUT)/resets_bad \
	  --replace rtl/top/gde_reset_ctrl.sv=tests/resets/gde_reset_ctrl_unmended.sv 2>&1); \
	  status=$$?; echo "$$output" | grep request; echo "$$output" | tail -1; test $$status -ne 0 && \
	  grep -q "^FAULT u_apb_bridge.request (apb_clk) takes u_reset_ctrl.u_apb_sync.stage\[1\], which clears asynchronously" <<< "$$output"
	@output=$$($(RESET_CHECK) --out $(OUT)/resets_bad \
	  --replace rtl/top/gde_reset_ctrl.sv=tests/resets/gde_reset_ctrl_one_stage.sv 2>&1); \
	  status=$$?; echo "$$output" | grep request; echo "$$output" | tail -1; test $$status -ne 0 && \
	  grep -q "^FAULT u_apb_bridge.request (apb_clk) takes u_reset_ctrl.apb_reset_stage1, only 1 register stage" <<< "$$output"

# ============================================================================
# Commit guard unit test
# ============================================================================

# The engine's input block alone in Verilator, held to the cycle bounds of
# bit 3 of the void reasons. Only the pass line passes.
CAL_INPUT_FILES = $(addprefix $(ROOT)/,rtl/models/ICGx1_ASAP7_75t_L.sv rtl/common/gde_clock_gate.sv)
CAL_INPUT_BENCH = $(ROOT)/tests/units/gde_cal_input_tb.sv
CAL_INPUT_FAULT = tests/units/sw_recent_short.sed

# $(call cal_input_unit,folder,RTL of gde_cal_input[,warnings allowed])
cal_input_unit = mkdir -p $(1) && rm -rf $(1)/obj && \
  verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-PINCONNECTEMPTY $(3) \
    --top-module gde_cal_input_tb -o unit --Mdir $(1)/obj --build-jobs $(THREADS) \
    $(CAL_INPUT_FILES) $(2) $(CAL_INPUT_BENCH) > $(1)/build.log 2>&1 || \
  { grep -m5 '^%' $(1)/build.log; echo "unit bench does not build on $(2)"; exit 1; }; \
  timeout 60 $(1)/obj/unit > $(1)/unit.log 2>&1; status=$$?; \
  grep -v '^- ' $(1)/unit.log; test $$status -eq 0 && grep -q '^UNIT PASS$$' $(1)/unit.log

.PHONY: check-cal-input check-cal-input-bad
check-cal-input:
	$(call cal_input_unit,$(OUT)/units/cal_input,$(ROOT)/rtl/cal/gde_cal_input.sv)

# The bench must fail on a guard whose fd commit takes a write made in the
# cycle before it.
check-cal-input-bad:
	@mkdir -p $(OUT)/units/cal_input_bad
	sed -f $(CAL_INPUT_FAULT) rtl/cal/gde_cal_input.sv > $(OUT)/units/cal_input_bad/gde_cal_input.sv
	@output=$$($(call cal_input_unit,$(OUT)/units/cal_input_bad,$(OUT)/units/cal_input_bad/gde_cal_input.sv,-Wno-UNUSEDSIGNAL) 2>&1); \
	  status=$$?; echo "$$output" | grep FAIL; test $$status -ne 0 && \
	  grep -q "^write bound, td delay 0 .* pending for d -2..4: 1110000  FAIL, 1 error$$" <<< "$$output"

clean:
	rm -rf $(OUT)/*

# ============================================================================
# Committed pictures
# ============================================================================

# Scaled copies of the placed levels' pictures for the documents; ImageMagick
# is needed here only.
PICTURE_WIDTH_gde_top   = 900
PICTURE_WIDTH_gde_slice = 360
PICTURE_WIDTH_gde_cal   = 420

PICTURE_STAGE ?= final

# Revision D's spare groups and revision D1's change are drawn from the final
# DEFs, D1's top with D's partitions, and the lists that D1's mapping and
# routing wrote.
PICTURE_LEFS   = $(REVD)/gde_slice/gde_slice.lef $(REVD)/gde_cal/gde_cal.lef
PICTURE_NETS   = $(REVD1)/gde_top/metal_nets.txt
PICTURE_SPARES = $(REVD1)/gde_top/metal_spares.txt
PICTURE_INPUTS = $(foreach level,$(LEVELS),$(REVD)/$(level)/$(level)_final.def) \
                 $(REVD1)/gde_top/gde_top_final.def $(PICTURE_LEFS) $(PICTURE_NETS) $(PICTURE_SPARES)

# $(call draw_marked,name,mark,window,width,DEF[,LEFs]): the layout and the
# marks drawn apart at the picture's own width, then merged with the layout
# dimmed to 45%
draw_marked = (cd $(OUT)/pictures && GDE_PICTURE_NAME=$(1) GDE_PICTURE_MARK=$(2) GDE_PICTURE_AREA=$(3) \
    GDE_PICTURE_WIDTH=$(4) GDE_PICTURE_DEF=$(5) GDE_PICTURE_LEFS='$(6)' \
    GDE_PICTURE_NETS=$(PICTURE_NETS) GDE_PICTURE_CELLS=$(PICTURE_SPARES) FLOW_HOME=$(FLOW_HOME) \
    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/picture_marked.tcl > $(1).log 2>&1) || \
  { tail -20 $(OUT)/pictures/$(1).log; exit 1; }; \
  convert $(OUT)/pictures/$(1)_layout.png -fill black -colorize 55% $(OUT)/pictures/$(1)_marks.png \
    -compose lighten -composite -resize $(4)x -strip -colors 64 doc/layout/$(1).png

.PHONY: pictures pictures-bad
pictures:
	for input in $(PICTURE_INPUTS); do test -f $$input || { echo "pictures: no $$input"; exit 1; }; done
	mkdir -p doc/layout $(OUT)/pictures
	$(foreach level,$(LEVELS),convert $(OUT)/$(level)/$(level)_$(PICTURE_STAGE).png -resize $(PICTURE_WIDTH_$(level))x -strip -colors 64 doc/layout/$(level)_$(PICTURE_STAGE).png &&) true
	$(call draw_marked,gde_top_spares_revd,spares,die,1200,$(REVD)/gde_top/gde_top_final.def,$(PICTURE_LEFS))
	$(call draw_marked,gde_cal_spares_revd,spares,die,600,$(REVD)/gde_cal/gde_cal_final.def)
	$(call draw_marked,gde_slice_spares_revd,spares,die,450,$(REVD)/gde_slice/gde_slice_final.def)
	$(call draw_marked,gde_top_metal_revd1,change,die,1200,$(REVD1)/gde_top/gde_top_final.def,$(PICTURE_LEFS))
	$(call draw_marked,gde_top_metal_revd1_detail,change,change,900,$(REVD1)/gde_top/gde_top_final.def,$(PICTURE_LEFS))

# The pictures must stop on a missing input, here every file of revision D
# looked for in an empty folder, and on a layout without spares, revision C's
# top. Neither case writes a picture.
pictures-bad:
	@output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pictures REVD=$(OUT)/pictures/none 2>&1); \
	  status=$$?; echo "$$output" | tail -2; \
	  test $$status -ne 0 && grep -q "pictures: no $(OUT)/pictures/none/" <<< "$$output"
	@mkdir -p $(OUT)/pictures
	@output=$$($(call draw_marked,bad_spares_revc,spares,die,600,$(REVC)/gde_top/gde_top_final.def,$(PICTURE_LEFS)) 2>&1); \
	  status=$$?; echo "$$output" | tail -2; \
	  test $$status -ne 0 && grep -q "no spare cells in" <<< "$$output" && test ! -e doc/layout/bad_spares_revc.png

# Revision A's checks read the build folder itself. A later revision's read
# its own folder, SDCs, period and sign-off runs, as eco/eco.mk names them,
# and revision D1, a new top alone, takes its partitions from revision D.
# Each has the targets drop-maps-REV, exception-cover-REV and
# fronthaul-lane-REV (drop-maps-c for revision C).
CHECK_REVISIONS = b c d d1 d3
CHECK_LEVELS_d1 = gde_top
CHECK_PARTS_d1  = d

# A revision that runs on another's constraints names their folder in
# ECO_SDC_REV; any other reads constraints/ under its own name.
revision_out     = $(if $(1),$(ECO_DIR_$(1)),$(OUT))
revision_signoff = $(if $(1),$(OUT)/signoff/$(ECO_NAME_$(1)),$(OUT)/signoff)
revision_sdc     = constraints$(if $(1),/$(or $(ECO_SDC_$(1)),$(ECO_NAME_$(1))))
revision_suffix  = $(if $(1),_$(ECO_NAME_$(1)))
revision_levels  = $(or $(CHECK_LEVELS_$(1)),$(LEVELS))
revision_parts   = $(or $(CHECK_PARTS_$(1)),$(1))
revision_label   = $(or $(REVISION_LABEL_$(1)),$(subst d,D,$(subst c,C,$(subst b,B,$(1)))),A)

# The timer scripts' inputs
revision_env = GDE_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) GDE_REVISION=$(call revision_label,$(1)) \
  GDE_OUT=$(call revision_out,$(1)) GDE_SIGNOFF=$(call revision_signoff,$(1)) \
  GDE_PARTITION_OUT=$(call revision_out,$(call revision_parts,$(1))) \
  GDE_PARTITION_SIGNOFF=$(call revision_signoff,$(call revision_parts,$(1))) \
  GDE_SDC_DIR=$(call revision_sdc,$(1))

# A revision that eco/eco.mk does not name yet, or whose folders are not
# built, stops here, because its scripts would otherwise be pointed at the
# build folder itself and read revision A's files.
revision_named = $(and $(ECO_NAME_$(1)),$(ECO_DIR_$(1)),$(ECO_PERIOD_$(1)))
revision_ready = $(if $(1),$(if $(and $(call revision_named,$(1)),$(call revision_named,$(call revision_parts,$(1)))),\
  for folder in $(sort $(foreach rev,$(1) $(call revision_parts,$(1)),$(ECO_DIR_$(rev)) $(call revision_signoff,$(rev)))); do \
    test -d $$folder || { echo "revision $(1): no folder $$folder"; exit 1; }; \
  done,\
  echo "revision $(1): eco/eco.mk names no folder or period for it"; exit 1),true)

# Drop maps of each level's whole sign-off run, each rail drawn red at the
# level's share of the drop, with the die and the share from DESIGN's table
# (3.5 mV in a partition, 10.5 mV at the top), into DROP_DIR, once each
# level's final layout is seen to have the table's outline. A later
# revision's maps are named by it (LEVEL_drop_NET_revc.png). Revisions are
# the base design's.
DROP_DIR ?= doc/layout

# $(call drop_maps,revision), with no revision for revision A
define drop_maps
@$(call revision_ready,$(1))
@$(if $(and $(1),$(filter-out base,$(DESIGN))),echo "revision $(1) is not a revision of $(DESIGN)"; exit 1,true)
mkdir -p $(DROP_DIR)
for level in $(if $(1),$(call revision_levels,$(1)),$$($(call design_table,) levels)); do \
  $(call design_table,$(1)) verify $$level --stage final || exit 1; \
done
$(call design_table,$(1)) drops $(if $(1),$(call revision_levels,$(1))) | \
while read level width height scale zoom folder; do \
  for net in VDD VSS; do \
    $(PYTHON) scripts/drop_map.py --voltage $$folder/ir/$$net.voltage.csv $$([ $$net = VSS ] && echo --ground) \
      --die $$width $$height --full-scale $$scale --zoom $$zoom \
      --out $(DROP_DIR)/$${level}_drop_$${net}$(call revision_suffix,$(1)).png || exit 1; \
  done; \
done
endef

.PHONY: drop-maps $(addprefix drop-maps-,$(CHECK_REVISIONS))
drop-maps:
	$(call drop_maps,)

$(addprefix drop-maps-,$(CHECK_REVISIONS)): drop-maps-%:
	$(call drop_maps,$*)

# ============================================================================
# Threshold mix
# ============================================================================

# $(STAGE) picks the layout netlist: placed, cts, route or final
.PHONY: check-vt check-vt-bad
check-vt:
	$(PYTHON) scripts/check_vt.py $(foreach level,$(LEVELS),$(level)=$(OUT)/$(level)/$(level)_$(STAGE).v)

check-vt-bad:
	! $(PYTHON) scripts/check_vt.py gde_slice=tests/cases/check_vt_bad.v

# ============================================================================
# Flat timing
# ============================================================================

# The top with every partition's final netlist and sign-off parasitics, each
# mode and corner in a session of its own, from the folders of DESIGN's
# instance map, once the top's layout is seen to fit it. FLAT_STAGE=placed
# NO_SPEF=1 times the placed netlists with ideal clocks and no wires, which
# is no sign-off. FLAT_PERIOD replaces the design's second period.
STA        ?= sta
FLAT_STAGE ?= final
NO_SPEF    ?=
FLAT_DIR    = $(OUT)/flat$(design_suffix)
FLAT_RUNS   = func_SS func_FF shift_SS shift_FF
FLAT_PERIOD ?=
FLAT_ROW    = %-6s %-6s %9s %11s %9s %11s %9s %7s %7s %7s %7s  %s\n

# the table's exports for the timer, with FLAT_PERIOD over the design's period
flat_env = exports=$$($(call design_table,) env) || exit 1; eval "$$exports"; \
  $(if $(FLAT_PERIOD),GDE_FLAT_PERIOD=$(FLAT_PERIOD);)

.PHONY: flat-timing flat-map $(addprefix flat-,$(FLAT_RUNS))
flat-timing: flat-map $(addprefix flat-,$(FLAT_RUNS))
	$(flat_env) cd $(FLAT_DIR) && { \
	  echo "Flat timing of gde_top$(if $(design_suffix), in the $(DESIGN) design,) from the $(FLAT_STAGE) netlists, $(if $(NO_SPEF),with no SPEF: wires are not annotated and this is no flat sign-off,with the sign-off parasitics)"; \
	  echo; \
	  printf "$(FLAT_ROW)" mode corner setup setup_tns hold hold_tns at_$$GDE_FLAT_PERIOD under40 clk_min clk_max annot verdict; \
	  for run in $(FLAT_RUNS); do \
	    cat $$run.txt 2>/dev/null || printf "%-6s %-6s FAIL (no result, see %s.log)\n" $${run%_*} $${run#*_} $$run; \
	  done; \
	  echo; \
	  echo "Slack and insertion in ps. at_$$GDE_FLAT_PERIOD and under40 are the worst setup slack and the endpoints under 40 ps"; \
	  echo "with dfe_clk at $$GDE_FLAT_PERIOD ps. clk_min and clk_max bound dfe_clk at every register without derates. annot is"; \
	  echo "the least share of drivers annotated (%), over the top and each partition copy."; \
	} > summary.txt
	cat $(FLAT_DIR)/summary.txt
	! grep -q FAIL $(FLAT_DIR)/summary.txt

flat-map:
	@mkdir -p $(FLAT_DIR)
	$(call design_table,) verify --stage $(FLAT_STAGE) | tee $(FLAT_DIR)/map.txt

# A session that stops still leaves its row, which the summary judges.
define flat_session
flat-$(1)_$(2): flat-map
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/$(1)_$(2).txt
	$$(flat_env) cd $(FLAT_DIR) && GDE_ROOT=$(ROOT) GDE_OUT=$(OUT) FLOW_HOME=$(FLOW_HOME) GDE_MODE=$(1) GDE_CORNER=$(2) \
	  GDE_FLAT_STAGE=$(FLAT_STAGE) GDE_FLAT_SPEF=$(if $(NO_SPEF),none,signoff) \
	  $(STA) -no_init -threads $(THREADS) -exit $(ROOT)/flow/flat_timing.tcl > $(1)_$(2).log 2>&1 || tail -3 $(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_session,$(mode),$(corner)))))

# ============================================================================
# Exceptions and the fronthaul lane
# ============================================================================

# Every exception's endpoints by register group, judged against the groups
# that its comment names, in each level and mode. Revision A's results go to
# exceptions/, a later revision's to exceptions_revc/ and the like.
COVER_DIR  = $(OUT)/exceptions
cover_dir  = $(OUT)/exceptions$(call revision_suffix,$(1))
cover_runs = $(foreach level,$(call revision_levels,$(1)),$(foreach mode,func shift,$(level)_$(mode)))

# $(call exception_cover,revision), with no revision for revision A
define exception_cover
@$(call revision_ready,$(1))
@mkdir -p $(call cover_dir,$(1))
for level in $(call revision_levels,$(1)); do for mode in func shift; do \
  rm -f $(call cover_dir,$(1))/cover_$${level}_$$mode.tsv; \
  (cd $(call cover_dir,$(1)) && $(call revision_env,$(1)) GDE_LEVEL=$$level \
    GDE_MODE=$$mode GDE_CORNER=SS GDE_COVER_STAGE=$(FLAT_STAGE) \
    $(STA) -no_init -threads $(THREADS) -exit $(ROOT)/flow/exception_cover.tcl > $${level}_$$mode.log 2>&1) || \
  { tail -3 $(call cover_dir,$(1))/$${level}_$$mode.log; exit 1; }; \
done; done
$(PYTHON) scripts/check_exceptions.py $(foreach run,$(call cover_runs,$(1)),$(call cover_dir,$(1))/cover_$(run).tsv)
endef

.PHONY: exception-cover check-exceptions-bad check-revision-bad fronthaul-lane
.PHONY: $(addprefix exception-cover-,$(CHECK_REVISIONS)) $(addprefix fronthaul-lane-,$(CHECK_REVISIONS))
exception-cover:
	$(call exception_cover,)

$(addprefix exception-cover-,$(CHECK_REVISIONS)): exception-cover-%:
	$(call exception_cover,$*)

# the check must fail on a pattern narrower than its exception
check-exceptions-bad:
	! $(PYTHON) scripts/check_exceptions.py $(COVER_DIR)/cover_gde_top_func.tsv \
	  --pattern 'constraints/gde_top.sdc:137=u_apb_bridge.u_ack_sync.stage1/D,u_apb_bridge.error/D'

# A revision's checks must stop where its sign-off runs are missing, here
# those of a revision C named revnone, rather than read another revision's.
check-revision-bad:
	@output=$$($(MAKE) --no-print-directory exception-cover-c ECO_NAME_c=revnone 2>&1); status=$$?; \
	  echo "$$output"; test $$status -ne 0 && grep -q "revision c: no folder $(OUT)/signoff/revnone" <<< "$$output"

# The fronthaul lane to slice 3, flat, on the folders of DESIGN's instance
# map once the top's layout is seen to fit it: at the design's periods
# (revision A's 893 and 930 ps), a later revision's at its own, unless
# LANE_PERIODS gives others. The flat session can stop in the timer, so a run
# without its table fails.
LANE_PERIODS ?=
LANE_DIR     ?= $(OUT)/lane$(design_suffix)
lane_dir     = $(LANE_DIR)$(call revision_suffix,$(1))
lane_periods = $(or $(LANE_PERIODS),$(if $(1),$(ECO_PERIOD_$(1))))

# $(call fronthaul_lane,revision), with no revision for revision A
define fronthaul_lane
@$(call revision_ready,$(1))
@$(if $(and $(1),$(filter-out base,$(DESIGN))),echo "revision $(1) is not a revision of $(DESIGN)"; exit 1,true)
@mkdir -p $(call lane_dir,$(1))
rm -f $(call lane_dir,$(1))/lane.txt
$(call design_table,$(1)) verify --stage $(FLAT_STAGE) | tee $(call lane_dir,$(1))/map.txt
exports=$$($(call design_table,$(1)) env) || exit 1; eval "$$exports"; \
cd $(call lane_dir,$(1)) && $(if $(1),$(call revision_env,$(1)),GDE_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) GDE_OUT=$(OUT)) \
  GDE_CORNER=SS GDE_FLAT_STAGE=$(FLAT_STAGE) GDE_LANE_SLICE=u_slice3 \
  $(if $(call lane_periods,$(1)),GDE_LANE_PERIODS="$(call lane_periods,$(1))") \
  $(STA) -no_init -threads $(THREADS) -exit $(ROOT)/flow/fronthaul_lane.tcl > lane.log 2>&1 || { tail -3 lane.log; exit 1; }
cat $(call lane_dir,$(1))/lane.txt
endef

fronthaul-lane:
	$(call fronthaul_lane,)

$(addprefix fronthaul-lane-,$(CHECK_REVISIONS)): fronthaul-lane-%:
	$(call fronthaul_lane,$*)

# ============================================================================
# Revision B
# ============================================================================

include eco/eco.mk
include eco/revd1/revd1.mk

# The compact derivative (flow/compact.mk)
include flow/compact.mk

# Revision D3 (flow/revd3.mk). Revision D2 (flow/revd2.mk) runs at commit
# 310939b.
include flow/revd3.mk
