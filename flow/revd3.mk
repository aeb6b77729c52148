# ----------------------------------------------------------------------------
# revd3.mk : revision D3, the engine and the top from the RTL
# ----------------------------------------------------------------------------

# Revision D3 lays the engine and the top out again from the RTL, in the
# base's outlines and pins, on revision D's slices. Its folder holds the two
# new levels and a link to D's slice, and its sign-off folder the two runs
# and a link to D's slice run, so that the top's scripts and the revision
# checks find every level where they look for it.
REVD3        = $(OUT)/revd3
REVD3_LEVELS = gde_cal gde_top
REVD3_LINKS  = $(REVD3)/gde_slice $(OUT)/signoff/revd3/gde_slice

# built at 850 ps, signed off at 870 ps
REVD3_BUILD_PS   = 850
REVD3_SIGNOFF_PS = 870

revd3_results = $(REVD3)/$(1)/results/asap7/$(1)/base
revd3_logs    = $(REVD3)/$(1)/logs/asap7/$(1)/base

.PHONY: revd3 $(addprefix synth-revd3-,$(REVD3_LEVELS))
revd3: $(REVD3)/gde_cal/gde_cal_final.def $(REVD3)/gde_top/gde_top_final.def

# ============================================================================
# Synthesis
# ============================================================================

define revd3_synth
synth-revd3-$(1): $(REVD3)/$(1)/synth/$(1).v

$(REVD3)/$(1)/synth/$(1).v: designs/$(1).json constraints/$(1).sdc tools/synth.tcl $$(call design_rtl,$(1))
	@mkdir -p $$(@D)
	GDE_SYNTH_TOP=$(1) GDE_SYNTH_OUT=$$(@D) GDE_SYNTH_THREADS=$(THREADS) \
	GDE_SYNTH_RTL='$$(addprefix $(ROOT)/,$$(call design_rtl,$(1)))' \
	GDE_SYNTH_BOXES='$$($(1)_BOXES)' GDE_SYNTH_RESETS='$$($(1)_RESETS)' \
	GDE_SYNTH_LIBS='$$(SYNTH_LIBS)' GDE_SYNTH_LEFS='$$(SYNTH_LEFS)' \
	GDE_SYNTH_SDC=$(ROOT)/constraints/$(1).sdc GDE_DFE_PERIOD_PS=$(REVD3_BUILD_PS) \
	$$(call synth_run,$(1),$$(@D))
	$(PYTHON) scripts/check_size.py $$@ $(1) | tee $$(@D)/size.txt
endef
$(foreach level,$(REVD3_LEVELS),$(eval $(call revd3_synth,$(level))))

# ============================================================================
# Layout
# ============================================================================

# the stock flow and the layout scripts as for the base levels, in the
# revision's folder
orfs_revd3 = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/revd3/$(1)/config.mk GDE_ROOT=$(ROOT) GDE_OUT=$(REVD3) \
  WORK_HOME=$(REVD3)/$(1) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(REVD3)/$(1)/synth/$(1).v \
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE)'

in_revd3 = cd $(REVD3)/$(1) && GDE_LEVEL=$(1) GDE_RESULTS=$(call revd3_results,$(1)) \
  GDE_ROOT=$(ROOT) GDE_OUT=$(REVD3) FLOW_HOME=$(FLOW_HOME) \
  GDE_DFE_PERIOD_PS=$(REVD3_BUILD_PS) GDE_REPORT_PERIODS='$(REVD3_SIGNOFF_PS) $(REVD3_BUILD_PS)'

revd3_report = for corner in SS FF; do \
    ($(call in_revd3,$(1)) GDE_STAGE=$(2) GDE_CORNER=$$corner \
      $(PNR_RUN) $(ROOT)/flow/report_stage.tcl > report_$(2)_$$corner.log 2>&1) || \
    { tail -20 $(REVD3)/$(1)/report_$(2)_$$corner.log; exit 1; }; \
  done; cat $(REVD3)/$(1)/report_$(2)_SS.txt $(REVD3)/$(1)/report_$(2)_FF.txt

revd3_clock = $(call in_revd3,$(1)) GDE_STAGE=$(2) \
  $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(2).log 2>&1 || { tail -12 clock_$(2).log; exit 1; }; \
  cat $(REVD3)/$(1)/clock_$(2).txt

revd3_export = $(call in_revd3,$(1)) GDE_STAGE=$(2) GDE_NAME=$(3) \
  $(PNR_RUN) $(ROOT)/flow/export.tcl > export_$(3).log 2>&1 || (tail -20 export_$(3).log; exit 1)

revd3_draw = $(call in_revd3,$(1)) GDE_NAME=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > picture_$(2).log 2>&1 || (tail -20 picture_$(2).log; exit 1)

# $(call revd3_level,level): global placement, placement, tree, global and
# detailed routing and the flow's final layout, which is the layout before
# the spare field (LEVEL_routed)
define revd3_level
.PHONY: gp-revd3-$(1) place-revd3-$(1) cts-revd3-$(1) grt-revd3-$(1) route-revd3-$(1) routed-revd3-$(1)
gp-revd3-$(1): $(REVD3)/$(1)/gp.done
place-revd3-$(1): $(REVD3)/$(1)/$(1)_placed.def
cts-revd3-$(1): $(REVD3)/$(1)/$(1)_cts.def
grt-revd3-$(1): $(REVD3)/$(1)/grt.done
route-revd3-$(1): $(REVD3)/$(1)/$(1)_route.def
routed-revd3-$(1): $(REVD3)/$(1)/$(1)_routed.def

$(REVD3)/$(1)/gp.done: $(REVD3)/$(1)/synth/$(1).v $(FLOW_SCRIPTS) $$(wildcard flow/$(1)/*) \
    $$(wildcard flow/revd3/$(1)/*) constraints/$(1).sdc
	$$(call orfs_revd3,$(1)) $(GP_STEPS)
	$$(call in_revd3,$(1)) $(PNR_CHECK) $(ROOT)/tools/check_gp.tcl > check_gp.log 2>&1 || (tail -20 check_gp.log; exit 1)
	$$(call revd3_export,$(1),3_3_place_gp,gp)
	touch $$@

$(REVD3)/$(1)/$(1)_placed.def: $(REVD3)/$(1)/gp.done
	$$(call orfs_revd3,$(1)) $(PLACE_STEPS)
	$$(call revd3_export,$(1),3_place,placed)
	$$(call revd3_report,$(1),3_place)
	$$(call revd3_draw,$(1),placed)

# The clock check at the tree reads an estimate that the routed tree beats
# by 10 to 18 ps, so it is printed and not held.
$(REVD3)/$(1)/$(1)_cts.def: $(REVD3)/$(1)/$(1)_placed.def $(ROUTE_SCRIPTS)
	$$(call orfs_revd3,$(1)) do-cts
	$$(call revd3_export,$(1),4_cts,cts)
	$$(call revd3_report,$(1),4_cts)
	-$$(call revd3_clock,$(1),4_cts)

$(REVD3)/$(1)/grt.done: $(REVD3)/$(1)/$(1)_cts.def $(GRT_CHECK)
	$$(call orfs_revd3,$(1)) do-5_1_grt
	$$(call revd3_report,$(1),5_1_grt)
	$$(call grt_check,$(call revd3_logs,$(1))/5_1_grt.log,$(REVD3)/$(1)/report_5_1_grt,$(REVD3_SIGNOFF_PS))
	touch $$@

$(REVD3)/$(1)/$(1)_route.def: $(REVD3)/$(1)/grt.done
	$$(call orfs_revd3,$(1)) do-5_2_route
	$$(call route_check,$(call revd3_logs,$(1))/5_2_route.log)
	$$(call orfs_revd3,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call revd3_export,$(1),5_route,route)
	$$(call revd3_clock,$(1),5_route)

$(REVD3)/$(1)/$(1)_routed.def: $(REVD3)/$(1)/$(1)_route.def
	$$(call orfs_revd3,$(1)) do-finish do-gds
	$$(call revd3_export,$(1),6_final,routed)
	$$(call revd3_report,$(1),6_final)
	$$(call revd3_clock,$(1),6_final)
	$$(call revd3_draw,$(1),routed)
endef
$(foreach level,$(REVD3_LEVELS),$(eval $(call revd3_level,$(level))))

# ============================================================================
# Spare field
# ============================================================================

# Revision D's step on each new level's routed layout: the groups of section
# 16 of the specification over the level's control registers, clocked and
# stitched into the chains, then routed, at the pitches of
# flow/revd3/control.txt. It starts from the OpenRCX extraction of the
# routed layout and times at the sign-off period.
REVD3_SPARE_SCRIPTS = eco/revd/spares.tcl eco/revc/eco.tcl eco/eco.tcl flow/revd3/control.txt \
  flow/extract_rcx.tcl flow/libraries.tcl

revd3_lefs = $(EXTRACT_LEFS) $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVD3)/$(part)/$(part).lef))

# $(call revd3_spares,level)
define revd3_spares
$(REVD3)/$(1)/start/SS.spef: $(REVD3)/$(1)/$(1)_routed.def flow/extract_rcx.tcl
	mkdir -p $$(@D)
	cd $$(@D) && GDE_EXTRACT_LEFS='$$(call revd3_lefs,$(1))' GDE_EXTRACT_DEF=$$< GDE_EXTRACT_SPEF=SS.spef \
	  FLOW_HOME=$(FLOW_HOME) $(EXTRACT_RUN) $(ROOT)/flow/extract_rcx.tcl > extract.log 2>&1 || { tail -5 extract.log; exit 1; }

# the routed layout, kept apart from the flow's results, which the final
# layout replaces
$(REVD3)/$(1)/routed.odb: $(REVD3)/$(1)/$(1)_routed.def
	cp $(call revd3_results,$(1))/6_final.odb $$@

$(REVD3)/$(1)/spares.odb: $(REVD3)/$(1)/routed.odb $(REVD3)/$(1)/start/SS.spef $(REVD3_SPARE_SCRIPTS) \
    constraints/revc/$(1)_func.sdc
	rm -f $(REVD3)/$(1)/spares_slack.txt
	$$(call in_revd3,$(1)) GDE_ECO_ROUND=spares GDE_DONT_USE='$(DONT_USE)' GDE_ECO_FROM=$(REVD3)/$(1)/routed.odb \
	  GDE_SPARE_TABLE=$(ROOT)/flow/revd3/control.txt \
	  GDE_ECO_SPEF_SS=$(REVD3)/$(1)/start/SS.spef GDE_ECO_SPEF_FF=$(REVD3)/$(1)/start/SS.spef \
	  GDE_ECO_SDC=$(ROOT)/constraints/revc/$(1)_func.sdc GDE_EXTRACT_RUN='$(EXTRACT_RUN)' \
	  GDE_EXTRACT_LEFS='$$(call revd3_lefs,$(1))' \
	  $(PNR_RUN) $(ROOT)/eco/revd/spares.tcl > $(REVD3)/$(1)/spares.log 2>&1 || (tail -20 $(REVD3)/$(1)/spares.log; exit 1)
	cat $(REVD3)/$(1)/spares_slack.txt
	head -2 $(REVD3)/$(1)/spares_cells.txt

# The field becomes the level's final layout: database, DEF and netlist in
# the flow's places, the GDS by the flow's merge, then the clock window and
# the threshold mix.
$(REVD3)/$(1)/$(1)_final.def: $(REVD3)/$(1)/spares.odb
	cd $(REVD3)/$(1) && for kind in odb def v; do cp spares.$$$$kind $(call revd3_results,$(1))/6_final.$$$$kind || exit 1; done
	$$(call orfs_revd3,$(1)) do-gds > $(REVD3)/$(1)/gds.log 2>&1 || (tail -20 $(REVD3)/$(1)/gds.log; exit 1)
	$$(call revd3_clock,$(1),6_final)
	$(PYTHON) scripts/check_vt.py --bar 28 $(1)=$(REVD3)/$(1)/spares.v
	cp $(REVD3)/$(1)/spares.v $(REVD3)/$(1)/$(1)_final.v
	$$(call revd3_export,$(1),6_final,traced)
	cp $(REVD3)/$(1)/spares.def $$@
	$$(call revd3_draw,$(1),final)
endef
$(foreach level,$(REVD3_LEVELS),$(eval $(call revd3_spares,$(level))))

# ============================================================================
# Engine views
# ============================================================================

# LEF and timing views of the engine's final layout, one corner a session,
# on the OpenRCX parasitics of its spare field, at the sign-off period
.PHONY: views-revd3-gde_cal
views-revd3-gde_cal: $(REVD3)/gde_cal/gde_cal.lef

$(REVD3)/gde_cal/gde_cal.lef $(REVD3)/gde_cal/gde_cal_slow.lib $(REVD3)/gde_cal/gde_cal_fast.lib &: \
    $(REVD3)/gde_cal/gde_cal_final.def flow/write_views.tcl
	for corner in FF TT SS; do \
	  ($(call in_revd3,gde_cal) GDE_CORNER=$$corner GDE_STAGE=6_final GDE_DFE_PERIOD_PS=$(REVD3_SIGNOFF_PS) \
	    GDE_VIEWS_SPEF=$(REVD3)/gde_cal/spares.spef $(PNR_RUN) $(ROOT)/flow/write_views.tcl > $(REVD3)/gde_cal/views_$$corner.log 2>&1) || \
	    { tail -20 $(REVD3)/gde_cal/views_$$corner.log; exit 1; }; \
	done

$(REVD3)/gde_slice:
	mkdir -p $(@D)
	ln -sfn $(REVD)/gde_slice $@

$(OUT)/signoff/revd3/gde_slice:
	mkdir -p $(@D)
	ln -sfn $(OUT)/signoff/revd/gde_slice $@

# the views by their own folders, the slice's from revision D
REVD3_VIEWS = $(foreach part,$(PARTITIONS),$(foreach folder,$(if $(filter gde_slice,$(part)),$(REVD),$(REVD3)),\
  $(folder)/$(part)/$(part).lef $(folder)/$(part)/$(part)_slow.lib $(folder)/$(part)/$(part)_fast.lib \
  $(folder)/$(part)/$(part)_final.def)) | $(REVD3_LINKS)

$(REVD3)/gde_top/gp.done: $(REVD3_VIEWS)

# ============================================================================
# Sign-off
# ============================================================================

# D3 is a revision of the base design for the sign-off runs and the checks
# of the Makefile, with revision C's constraints at 870 ps, its own folder
# and its own sign-off runs, and D's slice through the links.
ECO_DIR_d3     = $(REVD3)
ECO_NAME_d3    = revd3
ECO_SDC_d3     = revc
ECO_PERIOD_d3  = $(REVD3_SIGNOFF_PS)
CHECK_LEVELS_d3 = $(REVD3_LEVELS)
REV_LEVELS_d3  = $(REVD3_LEVELS)

$(foreach level,$(REVD3_LEVELS),$(eval $(call eco_signoff,$(level),d3)))

# ============================================================================
# Equivalence
# ============================================================================

# The engine's routed netlist against the RTL, multipliers included, as
# revision A's engine is proved, with its own synthesis stages as hints
.PHONY: equiv-revd3-gde_cal $(addprefix equiv-spares-revd3-,$(REVD3_LEVELS))
equiv-revd3-gde_cal: $(REVD3)/gde_cal/gde_cal_routed.def
	rm -rf $(REVD3)/equiv/gde_cal && mkdir -p $(REVD3)/equiv/gde_cal/in
	$(call synth_reference,gde_cal,$(addprefix $(ROOT)/,$(call design_rtl,gde_cal)),$(REVD3)/equiv/gde_cal/in/reference.v,scan_out,)
	cp -r $(REVD3)/gde_cal/synth/stages $(REVD3)/equiv/gde_cal/in/stages
	$(PYTHON) scripts/strip_scan.py $(REVD3)/gde_cal/gde_cal_routed.v $(REVD3)/equiv/gde_cal/in/netlist.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SYNTH_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
	  $(call equiv_job,gde_cal) > $(REVD3)/equiv/gde_cal/job.yaml
	cd $$(realpath $(REVD3)/equiv/gde_cal) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	tail -5 $(REVD3)/equiv/gde_cal/equiv.log

# Each level's final netlist, with its spare field, against its routed one
REVD3_EQUIV_LIBS_gde_cal     = $(SYNTH_LIBS)
REVD3_EQUIV_LIBS_gde_top     = $(SYNTH_LIBS) $(foreach part,$(PARTITIONS),$(REVD3)/$(part)/$(part)_slow.lib)
REVD3_EQUIV_CLOCKS_gde_cal   = 'dfe_clk'
REVD3_EQUIV_CLOCKS_gde_top   = 'dfe_clk', 'apb_clk'
REVD3_EQUIV_CONTROL_gde_top  = control_rule: off

define revd3_equiv_spares
equiv-spares-revd3-$(1): $(REVD3)/$(1)/$(1)_final.def
	rm -rf $(REVD3)/equiv/$(1)_spares && mkdir -p $(REVD3)/equiv/$(1)_spares/in
	cp $(REVD3)/$(1)/$(1)_routed.v $(REVD3)/equiv/$(1)_spares/in/golden.v
	cp $(REVD3)/$(1)/$(1)_final.v $(REVD3)/equiv/$(1)_spares/in/revised.v
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(patsubst %,'%',$$(REVD3_EQUIV_LIBS_$(1))))|" \
	    -e "s|@CLOCKS@|$(REVD3_EQUIV_CLOCKS_$(1))|" \
	    -e "s|@CONTROL@|$(REVD3_EQUIV_CONTROL_$(1))|" $(ECO_JOB_d) > $(REVD3)/equiv/$(1)_spares/job.yaml
	cd $$$$(realpath $(REVD3)/equiv/$(1)_spares) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	echo "$(1) spares: $$$$(grep -o 'Verdict: [A-Z]*' $(REVD3)/equiv/$(1)_spares/equiv.log)"
endef
$(foreach level,$(REVD3_LEVELS),$(eval $(call revd3_equiv_spares,$(level))))

# ============================================================================
# Checks
# ============================================================================

# the chains, scan shift and floorplan of both new levels, traced from
# their final databases; the slice's chains are revision D's
$(eval $(call rev_checks,d3))

.PHONY: check-vt-d3 spare-field-d3 flat-d3 check-clock-d3 supply-points-d3
check-vt-d3: $(REVD3)/gde_top/gde_top_final.def | $(REVD3_LINKS)
	$(PYTHON) scripts/check_vt.py --bar 28 $(foreach level,$(LEVELS),$(level)=$(REVD3)/$(level)/$(level)_final.v)

# the spare field of both new levels against section 16's bars
spare-field-d3: $(REVD3)/gde_top/gde_top_final.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/spare_field.py --control $(ROOT)/flow/revd3/control.txt \
	  $(foreach level,$(REVD3_LEVELS),$(REVD3)/$(level)/$(level)_final.def) \
	  > $(REVD3)/spare_field.txt; status=$$?; cat $(REVD3)/spare_field.txt; exit $$status

# Flat timing on the revision's netlists and the parasitics of its sign-off
# runs, at its period
flat-d3: | $(REVD3_LINKS)
	ln -sfn $(OUT)/signoff/revd3 $(REVD3)/signoff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing BUILD=$(REVD3) FLAT_PERIOD=$(ECO_PERIOD_d3)

# Insertion windows of both new levels, with D's slices under the top
check-clock-d3: | $(REVD3_LINKS)
	for level in $(REVD3_LEVELS); do \
	  mkdir -p $(REVD3)/clock/$$level && \
	  $(call design_table,d3) verify $$level --stage $(CLOCK_STAGE) | tee $(REVD3)/clock/$$level/map.txt && \
	  exports=$$($(call design_table,d3) env $$level) && eval "$$exports" && \
	  (cd $(REVD3)/clock/$$level && GDE_ROOT=$(ROOT) GDE_OUT=$(REVD3) FLOW_HOME=$(FLOW_HOME) GDE_STAGE=$(CLOCK_STAGE) \
	    $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(CLOCK_STAGE).log 2>&1) && \
	  cat $(REVD3)/clock/$$level/clock_$(CLOCK_STAGE).txt || { tail -12 $(REVD3)/clock/$$level/clock_$(CLOCK_STAGE).log; exit 1; }; \
	done

# The engine's landings from its LEF, then the top's stacks on every landing
# of every partition and its bump array
supply-points-d3: $(REVD3)/gde_top/gde_top_final.def | $(REVD3_LINKS)
	$(PYTHON) scripts/supply_points.py $(call table_args,d3) --landings
	$(PYTHON) scripts/supply_points.py $(call table_args,d3) --stacks --bumps

# ============================================================================
# Pictures
# ============================================================================

.PHONY: pictures-revd3
pictures: pictures-revd3
pictures-revd3:
	for input in $(REVD3)/gde_top/gde_top_placed.png $(REVD3)/gde_top/gde_top_final.png $(REVD3)/gde_cal/gde_cal_final.png; do \
	  test -f $$input || { echo "pictures: no $$input"; exit 1; }; \
	done
	mkdir -p doc/layout
	convert $(REVD3)/gde_top/gde_top_placed.png -resize 700x -strip -colors 64 doc/layout/gde_top_revd3_placed.png
	convert $(REVD3)/gde_top/gde_top_final.png -resize 700x -strip -colors 64 doc/layout/gde_top_revd3_final.png
	convert $(REVD3)/gde_cal/gde_cal_final.png -resize 700x -strip -colors 64 doc/layout/gde_cal_revd3_final.png
