# ----------------------------------------------------------------------------
# revd2.mk : revision D2, the engine and the top from the RTL
# ----------------------------------------------------------------------------

# Revision D2 lays the engine and the top out again from the RTL, in the
# base's outlines and pins, on revision D's slices. Its folder holds the two
# new levels and a link to D's slice, and its sign-off folder the two runs
# and a link to D's slice run, so that the top's scripts and the revision
# checks find every level where they look for it.
REVD2        = $(OUT)/revd2
REVD2_LEVELS = gde_cal gde_top
REVD2_LINKS  = $(REVD2)/gde_slice $(OUT)/signoff/revd2/gde_slice

# built at 850 ps, signed off at 870 ps
REVD2_BUILD_PS   = 850
REVD2_SIGNOFF_PS = 870

revd2_results = $(REVD2)/$(1)/results/asap7/$(1)/base
revd2_logs    = $(REVD2)/$(1)/logs/asap7/$(1)/base

.PHONY: revd2 $(addprefix synth-revd2-,$(REVD2_LEVELS))
revd2: $(REVD2)/gde_cal/gde_cal_final.def $(REVD2)/gde_top/gde_top_final.def

# ============================================================================
# Synthesis
# ============================================================================

define revd2_synth
synth-revd2-$(1): $(REVD2)/$(1)/synth/$(1).v

$(REVD2)/$(1)/synth/$(1).v: designs/$(1).json constraints/$(1).sdc tools/synth.tcl $$(call design_rtl,$(1))
	@mkdir -p $$(@D)
	GDE_SYNTH_TOP=$(1) GDE_SYNTH_OUT=$$(@D) GDE_SYNTH_THREADS=$(THREADS) \
	GDE_SYNTH_RTL='$$(addprefix $(ROOT)/,$$(call design_rtl,$(1)))' \
	GDE_SYNTH_BOXES='$$($(1)_BOXES)' GDE_SYNTH_RESETS='$$($(1)_RESETS)' \
	GDE_SYNTH_LIBS='$$(SYNTH_LIBS)' GDE_SYNTH_LEFS='$$(SYNTH_LEFS)' \
	GDE_SYNTH_SDC=$(ROOT)/constraints/$(1).sdc GDE_DFE_PERIOD_PS=$(REVD2_BUILD_PS) \
	$$(call synth_run,$(1),$$(@D))
	$(PYTHON) scripts/check_size.py $$@ $(1) | tee $$(@D)/size.txt
endef
$(foreach level,$(REVD2_LEVELS),$(eval $(call revd2_synth,$(level))))

# ============================================================================
# Layout
# ============================================================================

# the stock flow and the layout scripts as for the base levels, in the
# revision's folder
orfs_revd2 = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/revd2/$(1)/config.mk GDE_ROOT=$(ROOT) GDE_OUT=$(REVD2) \
  WORK_HOME=$(REVD2)/$(1) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(REVD2)/$(1)/synth/$(1).v \
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE)'

in_revd2 = cd $(REVD2)/$(1) && GDE_LEVEL=$(1) GDE_RESULTS=$(call revd2_results,$(1)) \
  GDE_ROOT=$(ROOT) GDE_OUT=$(REVD2) FLOW_HOME=$(FLOW_HOME) \
  GDE_DFE_PERIOD_PS=$(REVD2_BUILD_PS) GDE_REPORT_PERIODS='$(REVD2_SIGNOFF_PS) $(REVD2_BUILD_PS)'

revd2_report = for corner in SS FF; do \
    ($(call in_revd2,$(1)) GDE_STAGE=$(2) GDE_CORNER=$$corner \
      $(PNR_RUN) $(ROOT)/flow/report_stage.tcl > report_$(2)_$$corner.log 2>&1) || \
    { tail -20 $(REVD2)/$(1)/report_$(2)_$$corner.log; exit 1; }; \
  done; cat $(REVD2)/$(1)/report_$(2)_SS.txt $(REVD2)/$(1)/report_$(2)_FF.txt

revd2_clock = $(call in_revd2,$(1)) GDE_STAGE=$(2) \
  $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(2).log 2>&1 || { tail -12 clock_$(2).log; exit 1; }; \
  cat $(REVD2)/$(1)/clock_$(2).txt

revd2_export = $(call in_revd2,$(1)) GDE_STAGE=$(2) GDE_NAME=$(3) \
  $(PNR_RUN) $(ROOT)/flow/export.tcl > export_$(3).log 2>&1 || (tail -20 export_$(3).log; exit 1)

revd2_draw = $(call in_revd2,$(1)) GDE_NAME=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > picture_$(2).log 2>&1 || (tail -20 picture_$(2).log; exit 1)

# $(call revd2_level,level): global placement, placement, tree, global and
# detailed routing and the flow's final layout, which is the layout before
# the spare field (LEVEL_routed)
define revd2_level
.PHONY: gp-revd2-$(1) place-revd2-$(1) cts-revd2-$(1) grt-revd2-$(1) route-revd2-$(1) routed-revd2-$(1)
gp-revd2-$(1): $(REVD2)/$(1)/gp.done
place-revd2-$(1): $(REVD2)/$(1)/$(1)_placed.def
cts-revd2-$(1): $(REVD2)/$(1)/$(1)_cts.def
grt-revd2-$(1): $(REVD2)/$(1)/grt.done
route-revd2-$(1): $(REVD2)/$(1)/$(1)_route.def
routed-revd2-$(1): $(REVD2)/$(1)/$(1)_routed.def

$(REVD2)/$(1)/gp.done: $(REVD2)/$(1)/synth/$(1).v $(FLOW_SCRIPTS) $$(wildcard flow/$(1)/*) \
    $$(wildcard flow/revd2/$(1)/*) constraints/$(1).sdc
	$$(call orfs_revd2,$(1)) $(GP_STEPS)
	$$(call in_revd2,$(1)) $(PNR_CHECK) $(ROOT)/tools/check_gp.tcl > check_gp.log 2>&1 || (tail -20 check_gp.log; exit 1)
	$$(call revd2_export,$(1),3_3_place_gp,gp)
	touch $$@

$(REVD2)/$(1)/$(1)_placed.def: $(REVD2)/$(1)/gp.done
	$$(call orfs_revd2,$(1)) $(PLACE_STEPS)
	$$(call revd2_export,$(1),3_place,placed)
	$$(call revd2_report,$(1),3_place)
	$$(call revd2_draw,$(1),placed)

# The clock check at the tree reads an estimate that the routed tree beats
# by 10 to 18 ps, so it is printed and not held.
$(REVD2)/$(1)/$(1)_cts.def: $(REVD2)/$(1)/$(1)_placed.def $(ROUTE_SCRIPTS)
	$$(call orfs_revd2,$(1)) do-cts
	$$(call revd2_export,$(1),4_cts,cts)
	$$(call revd2_report,$(1),4_cts)
	-$$(call revd2_clock,$(1),4_cts)

$(REVD2)/$(1)/grt.done: $(REVD2)/$(1)/$(1)_cts.def $(GRT_CHECK)
	$$(call orfs_revd2,$(1)) do-5_1_grt
	$$(call revd2_report,$(1),5_1_grt)
	$$(call grt_check,$(call revd2_logs,$(1))/5_1_grt.log,$(REVD2)/$(1)/report_5_1_grt,$(REVD2_SIGNOFF_PS))
	touch $$@

$(REVD2)/$(1)/$(1)_route.def: $(REVD2)/$(1)/grt.done
	$$(call orfs_revd2,$(1)) do-5_2_route
	$$(call route_check,$(call revd2_logs,$(1))/5_2_route.log)
	$$(call orfs_revd2,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call revd2_export,$(1),5_route,route)
	$$(call revd2_clock,$(1),5_route)

$(REVD2)/$(1)/$(1)_routed.def: $(REVD2)/$(1)/$(1)_route.def
	$$(call orfs_revd2,$(1)) do-finish do-gds
	$$(call revd2_export,$(1),6_final,routed)
	$$(call revd2_report,$(1),6_final)
	$$(call revd2_clock,$(1),6_final)
	$$(call revd2_draw,$(1),routed)
endef
$(foreach level,$(REVD2_LEVELS),$(eval $(call revd2_level,$(level))))

# ============================================================================
# Spare field
# ============================================================================

# Revision D's step on each new level's routed layout: the groups of section
# 16 of the specification over the level's control registers, clocked and
# stitched into the chains, then routed, at the pitches of
# flow/revd2/control.txt. It starts from the OpenRCX extraction of the
# routed layout and times at the sign-off period.
REVD2_SPARE_SCRIPTS = eco/revd/spares.tcl eco/revc/eco.tcl eco/eco.tcl flow/revd2/control.txt \
  flow/extract_rcx.tcl flow/libraries.tcl

revd2_lefs = $(EXTRACT_LEFS) $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVD2)/$(part)/$(part).lef))

# $(call revd2_spares,level)
define revd2_spares
$(REVD2)/$(1)/start/SS.spef: $(REVD2)/$(1)/$(1)_routed.def flow/extract_rcx.tcl
	mkdir -p $$(@D)
	cd $$(@D) && GDE_EXTRACT_LEFS='$$(call revd2_lefs,$(1))' GDE_EXTRACT_DEF=$$< GDE_EXTRACT_SPEF=SS.spef \
	  FLOW_HOME=$(FLOW_HOME) $(EXTRACT_RUN) $(ROOT)/flow/extract_rcx.tcl > extract.log 2>&1 || { tail -5 extract.log; exit 1; }

# the routed layout, kept apart from the flow's results, which the final
# layout replaces
$(REVD2)/$(1)/routed.odb: $(REVD2)/$(1)/$(1)_routed.def
	cp $(call revd2_results,$(1))/6_final.odb $$@

$(REVD2)/$(1)/spares.odb: $(REVD2)/$(1)/routed.odb $(REVD2)/$(1)/start/SS.spef $(REVD2_SPARE_SCRIPTS) \
    constraints/revc/$(1)_func.sdc
	rm -f $(REVD2)/$(1)/spares_slack.txt
	$$(call in_revd2,$(1)) GDE_ECO_ROUND=spares GDE_DONT_USE='$(DONT_USE)' GDE_ECO_FROM=$(REVD2)/$(1)/routed.odb \
	  GDE_SPARE_TABLE=$(ROOT)/flow/revd2/control.txt \
	  GDE_ECO_SPEF_SS=$(REVD2)/$(1)/start/SS.spef GDE_ECO_SPEF_FF=$(REVD2)/$(1)/start/SS.spef \
	  GDE_ECO_SDC=$(ROOT)/constraints/revc/$(1)_func.sdc GDE_EXTRACT_RUN='$(EXTRACT_RUN)' \
	  GDE_EXTRACT_LEFS='$$(call revd2_lefs,$(1))' \
	  $(PNR_RUN) $(ROOT)/eco/revd/spares.tcl > $(REVD2)/$(1)/spares.log 2>&1 || (tail -20 $(REVD2)/$(1)/spares.log; exit 1)
	cat $(REVD2)/$(1)/spares_slack.txt
	head -2 $(REVD2)/$(1)/spares_cells.txt

# The field becomes the level's final layout: database, DEF and netlist in
# the flow's places, the GDS by the flow's merge, then the clock window and
# the threshold mix.
$(REVD2)/$(1)/$(1)_final.def: $(REVD2)/$(1)/spares.odb
	cd $(REVD2)/$(1) && for kind in odb def v; do cp spares.$$$$kind $(call revd2_results,$(1))/6_final.$$$$kind || exit 1; done
	$$(call orfs_revd2,$(1)) do-gds > $(REVD2)/$(1)/gds.log 2>&1 || (tail -20 $(REVD2)/$(1)/gds.log; exit 1)
	$$(call revd2_clock,$(1),6_final)
	$(PYTHON) scripts/check_vt.py --bar 28 $(1)=$(REVD2)/$(1)/spares.v
	cp $(REVD2)/$(1)/spares.v $(REVD2)/$(1)/$(1)_final.v
	$$(call revd2_export,$(1),6_final,traced)
	cp $(REVD2)/$(1)/spares.def $$@
	$$(call revd2_draw,$(1),final)
endef
$(foreach level,$(REVD2_LEVELS),$(eval $(call revd2_spares,$(level))))

# ============================================================================
# Engine views
# ============================================================================

# LEF and timing views of the engine's final layout, one corner a session,
# on the OpenRCX parasitics of its spare field, at the sign-off period
.PHONY: views-revd2-gde_cal
views-revd2-gde_cal: $(REVD2)/gde_cal/gde_cal.lef

$(REVD2)/gde_cal/gde_cal.lef $(REVD2)/gde_cal/gde_cal_slow.lib $(REVD2)/gde_cal/gde_cal_fast.lib &: \
    $(REVD2)/gde_cal/gde_cal_final.def flow/write_views.tcl
	for corner in FF TT SS; do \
	  ($(call in_revd2,gde_cal) GDE_CORNER=$$corner GDE_STAGE=6_final GDE_DFE_PERIOD_PS=$(REVD2_SIGNOFF_PS) \
	    GDE_VIEWS_SPEF=$(REVD2)/gde_cal/spares.spef $(PNR_RUN) $(ROOT)/flow/write_views.tcl > $(REVD2)/gde_cal/views_$$corner.log 2>&1) || \
	    { tail -20 $(REVD2)/gde_cal/views_$$corner.log; exit 1; }; \
	done

$(REVD2)/gde_slice:
	mkdir -p $(@D)
	ln -sfn $(REVD)/gde_slice $@

$(OUT)/signoff/revd2/gde_slice:
	mkdir -p $(@D)
	ln -sfn $(OUT)/signoff/revd/gde_slice $@

# the views by their own folders, the slice's from revision D
REVD2_VIEWS = $(foreach part,$(PARTITIONS),$(foreach folder,$(if $(filter gde_slice,$(part)),$(REVD),$(REVD2)),\
  $(folder)/$(part)/$(part).lef $(folder)/$(part)/$(part)_slow.lib $(folder)/$(part)/$(part)_fast.lib \
  $(folder)/$(part)/$(part)_final.def)) | $(REVD2_LINKS)

$(REVD2)/gde_top/gp.done: $(REVD2_VIEWS)

# ============================================================================
# Sign-off
# ============================================================================

# D2 is a revision of the base design for the sign-off runs and the checks
# of the Makefile, with revision C's constraints at 870 ps, its own folder
# and its own sign-off runs, and D's slice through the links.
ECO_DIR_d2     = $(REVD2)
ECO_NAME_d2    = revd2
ECO_SDC_d2     = revc
ECO_PERIOD_d2  = $(REVD2_SIGNOFF_PS)
CHECK_LEVELS_d2 = $(REVD2_LEVELS)
REV_LEVELS_d2  = $(REVD2_LEVELS)

$(foreach level,$(REVD2_LEVELS),$(eval $(call eco_signoff,$(level),d2)))

# ============================================================================
# Equivalence
# ============================================================================

# The engine's routed netlist against the RTL, multipliers included, as
# revision A's engine is proved, with its own synthesis stages as hints
.PHONY: equiv-revd2-gde_cal $(addprefix equiv-spares-revd2-,$(REVD2_LEVELS))
equiv-revd2-gde_cal: $(REVD2)/gde_cal/gde_cal_routed.def
	rm -rf $(REVD2)/equiv/gde_cal && mkdir -p $(REVD2)/equiv/gde_cal/in
	$(call synth_reference,gde_cal,$(addprefix $(ROOT)/,$(call design_rtl,gde_cal)),$(REVD2)/equiv/gde_cal/in/reference.v,scan_out,)
	cp -r $(REVD2)/gde_cal/synth/stages $(REVD2)/equiv/gde_cal/in/stages
	$(PYTHON) scripts/strip_scan.py $(REVD2)/gde_cal/gde_cal_routed.v $(REVD2)/equiv/gde_cal/in/netlist.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SYNTH_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
	  $(call equiv_job,gde_cal) > $(REVD2)/equiv/gde_cal/job.yaml
	cd $$(realpath $(REVD2)/equiv/gde_cal) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	tail -5 $(REVD2)/equiv/gde_cal/equiv.log

# Each level's final netlist, with its spare field, against its routed one
REVD2_EQUIV_LIBS_gde_cal     = $(SYNTH_LIBS)
REVD2_EQUIV_LIBS_gde_top     = $(SYNTH_LIBS) $(foreach part,$(PARTITIONS),$(REVD2)/$(part)/$(part)_slow.lib)
REVD2_EQUIV_CLOCKS_gde_cal   = 'dfe_clk'
REVD2_EQUIV_CLOCKS_gde_top   = 'dfe_clk', 'apb_clk'
REVD2_EQUIV_CONTROL_gde_top  = control_rule: off

define revd2_equiv_spares
equiv-spares-revd2-$(1): $(REVD2)/$(1)/$(1)_final.def
	rm -rf $(REVD2)/equiv/$(1)_spares && mkdir -p $(REVD2)/equiv/$(1)_spares/in
	cp $(REVD2)/$(1)/$(1)_routed.v $(REVD2)/equiv/$(1)_spares/in/golden.v
	cp $(REVD2)/$(1)/$(1)_final.v $(REVD2)/equiv/$(1)_spares/in/revised.v
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(patsubst %,'%',$$(REVD2_EQUIV_LIBS_$(1))))|" \
	    -e "s|@CLOCKS@|$(REVD2_EQUIV_CLOCKS_$(1))|" \
	    -e "s|@CONTROL@|$(REVD2_EQUIV_CONTROL_$(1))|" $(ECO_JOB_d) > $(REVD2)/equiv/$(1)_spares/job.yaml
	cd $$$$(realpath $(REVD2)/equiv/$(1)_spares) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	echo "$(1) spares: $$$$(grep -o 'Verdict: [A-Z]*' $(REVD2)/equiv/$(1)_spares/equiv.log)"
endef
$(foreach level,$(REVD2_LEVELS),$(eval $(call revd2_equiv_spares,$(level))))

# ============================================================================
# Checks
# ============================================================================

# the chains, scan shift and floorplan of both new levels, traced from
# their final databases; the slice's chains are revision D's
$(eval $(call rev_checks,d2))

.PHONY: check-vt-d2 spare-field-d2 flat-d2 check-clock-d2 supply-points-d2
check-vt-d2: $(REVD2)/gde_top/gde_top_final.def | $(REVD2_LINKS)
	$(PYTHON) scripts/check_vt.py --bar 28 $(foreach level,$(LEVELS),$(level)=$(REVD2)/$(level)/$(level)_final.v)

# the spare field of both new levels against section 16's bars
spare-field-d2: $(REVD2)/gde_top/gde_top_final.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/spare_field.py --control $(ROOT)/flow/revd2/control.txt \
	  $(foreach level,$(REVD2_LEVELS),$(REVD2)/$(level)/$(level)_final.def) \
	  > $(REVD2)/spare_field.txt; status=$$?; cat $(REVD2)/spare_field.txt; exit $$status

# Flat timing on the revision's netlists and the parasitics of its sign-off
# runs, at its period
flat-d2: | $(REVD2_LINKS)
	ln -sfn $(OUT)/signoff/revd2 $(REVD2)/signoff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing BUILD=$(REVD2) FLAT_PERIOD=$(ECO_PERIOD_d2)

# Insertion windows of both new levels, with D's slices under the top
check-clock-d2: | $(REVD2_LINKS)
	for level in $(REVD2_LEVELS); do \
	  mkdir -p $(REVD2)/clock/$$level && \
	  $(call design_table,d2) verify $$level --stage $(CLOCK_STAGE) | tee $(REVD2)/clock/$$level/map.txt && \
	  exports=$$($(call design_table,d2) env $$level) && eval "$$exports" && \
	  (cd $(REVD2)/clock/$$level && GDE_ROOT=$(ROOT) GDE_OUT=$(REVD2) FLOW_HOME=$(FLOW_HOME) GDE_STAGE=$(CLOCK_STAGE) \
	    $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(CLOCK_STAGE).log 2>&1) && \
	  cat $(REVD2)/clock/$$level/clock_$(CLOCK_STAGE).txt || { tail -12 $(REVD2)/clock/$$level/clock_$(CLOCK_STAGE).log; exit 1; }; \
	done

# The engine's landings from its LEF, then the top's stacks on every landing
# of every partition and its bump array
supply-points-d2: $(REVD2)/gde_top/gde_top_final.def | $(REVD2_LINKS)
	$(PYTHON) scripts/supply_points.py $(call table_args,d2) --landings
	$(PYTHON) scripts/supply_points.py $(call table_args,d2) --stacks --bumps

# ============================================================================
# Pictures
# ============================================================================

.PHONY: pictures-revd2
pictures: pictures-revd2
pictures-revd2:
	for input in $(REVD2)/gde_top/gde_top_placed.png $(REVD2)/gde_top/gde_top_final.png $(REVD2)/gde_cal/gde_cal_final.png; do \
	  test -f $$input || { echo "pictures: no $$input"; exit 1; }; \
	done
	mkdir -p doc/layout
	convert $(REVD2)/gde_top/gde_top_placed.png -resize 700x -strip -colors 64 doc/layout/gde_top_revd2_placed.png
	convert $(REVD2)/gde_top/gde_top_final.png -resize 700x -strip -colors 64 doc/layout/gde_top_revd2_final.png
	convert $(REVD2)/gde_cal/gde_cal_final.png -resize 700x -strip -colors 64 doc/layout/gde_cal_revd2_final.png
