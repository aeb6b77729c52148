# ----------------------------------------------------------------------------
# compact.mk : the compact derivative, built from the RTL
# ----------------------------------------------------------------------------

# Two new levels, each named by its configuration and build folder: the
# engine in a wide outline and the top in the compact one. Their modules stay
# gde_cal and gde_top, and their files are named by module. The slices are
# revision D's hardened blocks.
COMPACT_LEVELS     = gde_cal_wide gde_top_compact
MODULE_gde_cal_wide    = gde_cal
MODULE_gde_top_compact = gde_top
module_of = $(MODULE_$(1))

WIDE    = $(OUT)/gde_cal_wide
COMPACT = $(OUT)/gde_top_compact

# built at 850 ps, signed off at 870 ps
COMPACT_BUILD_PS   = 850
COMPACT_SIGNOFF_PS = 870

# The derivative's folder holds a link a module, to revision D's slices, the
# wide engine and the compact top, and its sign-off folder a link a module to
# their runs, so that the top's scripts and the revisions' checks find each
# level where they look for it. Each level names its results by module.
COMPACT_PARTS = $(OUT)/compact
COMPACT_PART_gde_slice = $(REVD)/gde_slice
COMPACT_PART_gde_cal   = $(WIDE)
COMPACT_PART_gde_top   = $(COMPACT)
COMPACT_RUN_gde_slice  = $(OUT)/signoff/revd/gde_slice
COMPACT_RUN_gde_cal    = $(OUT)/signoff/gde_cal_wide
COMPACT_RUN_gde_top    = $(OUT)/signoff/gde_top_compact
COMPACT_LINKS = $(foreach module,gde_slice gde_cal gde_top,$(COMPACT_PARTS)/$(module) $(OUT)/signoff/compact/$(module))

compact_results = $(OUT)/$(1)/results/asap7/$(call module_of,$(1))/base
compact_logs    = $(OUT)/$(1)/logs/asap7/$(call module_of,$(1))/base

.PHONY: compact $(addprefix synth-,$(COMPACT_LEVELS))
compact: $(WIDE)/gde_cal_final.def $(COMPACT)/gde_top_final.def

# ============================================================================
# Synthesis
# ============================================================================

# The engine from the frozen RTL, and the top from revision D1's patched RTL,
# both at the build period
synth-gde_cal_wide: $(WIDE)/synth/gde_cal.v
synth-gde_top_compact: $(COMPACT)/synth/gde_top.v

$(WIDE)/synth/gde_cal.v: designs/gde_cal.json constraints/gde_cal.sdc tools/synth.tcl $(call design_rtl,gde_cal)
	@mkdir -p $(@D)
	GDE_SYNTH_TOP=gde_cal GDE_SYNTH_OUT=$(@D) GDE_SYNTH_THREADS=$(THREADS) \
	GDE_SYNTH_RTL='$(addprefix $(ROOT)/,$(call design_rtl,gde_cal))' \
	GDE_SYNTH_BOXES='$(gde_cal_BOXES)' GDE_SYNTH_RESETS='$(gde_cal_RESETS)' \
	GDE_SYNTH_LIBS='$(SYNTH_LIBS)' GDE_SYNTH_LEFS='$(SYNTH_LEFS)' \
	GDE_SYNTH_SDC=$(ROOT)/constraints/gde_cal.sdc GDE_DFE_PERIOD_PS=$(COMPACT_BUILD_PS) \
	$(call synth_run,gde_cal,$(@D))
	$(PYTHON) scripts/check_size.py $@ gde_cal | tee $(@D)/size.txt

$(COMPACT)/synth/gde_top.v: $(REVD1_RTL_PATCH) designs/gde_top.json constraints/gde_top.sdc tools/synth.tcl \
    $(call design_rtl,gde_top) | $(OUT)/revd1/sources.txt
	@mkdir -p $(@D)
	GDE_SYNTH_TOP=gde_top GDE_SYNTH_OUT=$(@D) GDE_SYNTH_THREADS=$(THREADS) \
	GDE_SYNTH_RTL='$(REVD1_RTL)' \
	GDE_SYNTH_BOXES='$(gde_top_BOXES)' GDE_SYNTH_RESETS='$(gde_top_RESETS)' \
	GDE_SYNTH_LIBS='$(SYNTH_LIBS)' GDE_SYNTH_LEFS='$(SYNTH_LEFS)' \
	GDE_SYNTH_SDC=$(ROOT)/constraints/gde_top.sdc GDE_DFE_PERIOD_PS=$(COMPACT_BUILD_PS) \
	$(call synth_run,gde_top,$(@D))
	$(PYTHON) scripts/check_size.py $@ gde_top | tee $(@D)/size.txt

# ============================================================================
# Layout
# ============================================================================

# the stock flow and the layout scripts, as for the base levels, with the
# level's folder and the module's name
orfs_compact = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk GDE_ROOT=$(ROOT) GDE_OUT=$(OUT) \
  GDE_PARTS=$(COMPACT_PARTS) WORK_HOME=$(OUT)/$(1) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(OUT)/$(1)/synth/$(call module_of,$(1)).v \
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE)'

# The top's scripts find its partitions' views under GDE_OUT, here the links
# of COMPACT_PARTS.
compact_out = $(if $(filter gde_top_compact,$(1)),$(COMPACT_PARTS),$(OUT))
in_compact  = cd $(OUT)/$(1) && GDE_LEVEL=$(call module_of,$(1)) GDE_RESULTS=$(call compact_results,$(1)) \
  GDE_ROOT=$(ROOT) GDE_OUT=$(call compact_out,$(1)) FLOW_HOME=$(FLOW_HOME) \
  GDE_DFE_PERIOD_PS=$(COMPACT_BUILD_PS) GDE_REPORT_PERIODS='$(COMPACT_SIGNOFF_PS) $(COMPACT_BUILD_PS)'

compact_report = for corner in SS FF; do \
    ($(call in_compact,$(1)) GDE_STAGE=$(2) GDE_CORNER=$$corner \
      $(PNR_RUN) $(ROOT)/flow/report_stage.tcl > report_$(2)_$$corner.log 2>&1) || \
    { tail -20 $(OUT)/$(1)/report_$(2)_$$corner.log; exit 1; }; \
  done; cat $(OUT)/$(1)/report_$(2)_SS.txt $(OUT)/$(1)/report_$(2)_FF.txt

compact_clock = $(call in_compact,$(1)) GDE_STAGE=$(2) \
  $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > clock_$(2).log 2>&1 || { tail -12 clock_$(2).log; exit 1; }; \
  cat $(OUT)/$(1)/clock_$(2).txt

compact_export = $(call in_compact,$(1)) GDE_STAGE=$(2) GDE_NAME=$(3) \
  $(PNR_RUN) $(ROOT)/flow/export.tcl > export_$(3).log 2>&1 || (tail -20 export_$(3).log; exit 1)

compact_draw = $(call in_compact,$(1)) GDE_NAME=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(ROOT)/flow/picture.tcl > picture_$(2).log 2>&1 || (tail -20 picture_$(2).log; exit 1)

COMPACT_FLOW_SCRIPTS = $(FLOW_SCRIPTS)

# $(call compact_level,level): global placement, placement, tree, global and
# detailed routing and the flow's final layout, which is the layout before
# the spare field (LEVEL_routed)
define compact_level
.PHONY: gp-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) routed-$(1)
gp-$(1): $(OUT)/$(1)/gp.done
place-$(1): $(OUT)/$(1)/$(call module_of,$(1))_placed.def
cts-$(1): $(OUT)/$(1)/$(call module_of,$(1))_cts.def
grt-$(1): $(OUT)/$(1)/grt.done
route-$(1): $(OUT)/$(1)/$(call module_of,$(1))_route.def
routed-$(1): $(OUT)/$(1)/$(call module_of,$(1))_routed.def

$(OUT)/$(1)/gp.done: $(OUT)/$(1)/synth/$(call module_of,$(1)).v $(COMPACT_FLOW_SCRIPTS) $$(wildcard flow/$(1)/*) \
    constraints/$(call module_of,$(1)).sdc
	$$(call orfs_compact,$(1)) $(GP_STEPS)
	$$(call in_compact,$(1)) $(PNR_CHECK) $(ROOT)/tools/check_gp.tcl > check_gp.log 2>&1 || (tail -20 check_gp.log; exit 1)
	$$(call compact_export,$(1),3_3_place_gp,gp)
	touch $$@

$(OUT)/$(1)/$(call module_of,$(1))_placed.def: $(OUT)/$(1)/gp.done
	$$(call orfs_compact,$(1)) $(PLACE_STEPS)
	$$(call compact_export,$(1),3_place,placed)
	$$(call compact_report,$(1),3_place)
	$$(call compact_draw,$(1),placed)

$(OUT)/$(1)/$(call module_of,$(1))_cts.def: $(OUT)/$(1)/$(call module_of,$(1))_placed.def $(ROUTE_SCRIPTS)
	$$(call orfs_compact,$(1)) do-cts
	$$(call compact_export,$(1),4_cts,cts)
	$$(call compact_report,$(1),4_cts)
	-$$(call compact_clock,$(1),4_cts)

$(OUT)/$(1)/grt.done: $(OUT)/$(1)/$(call module_of,$(1))_cts.def $(GRT_CHECK)
	$$(call orfs_compact,$(1)) do-5_1_grt
	$$(call compact_report,$(1),5_1_grt)
	$$(call grt_check,$(call compact_logs,$(1))/5_1_grt.log,$(OUT)/$(1)/report_5_1_grt,$(COMPACT_SIGNOFF_PS))
	touch $$@

$(OUT)/$(1)/$(call module_of,$(1))_route.def: $(OUT)/$(1)/grt.done
	$$(call orfs_compact,$(1)) do-5_2_route
	$$(call route_check,$(call compact_logs,$(1))/5_2_route.log)
	$$(call orfs_compact,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call compact_export,$(1),5_route,route)
	$$(call compact_clock,$(1),5_route)

$(OUT)/$(1)/$(call module_of,$(1))_routed.def: $(OUT)/$(1)/$(call module_of,$(1))_route.def
	$$(call orfs_compact,$(1)) do-finish do-gds
	$$(call compact_export,$(1),6_final,routed)
	$$(call compact_report,$(1),6_final)
	$$(call compact_clock,$(1),6_final)
	$$(call compact_draw,$(1),routed)
endef
$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_level,$(level))))

# ============================================================================
# Spare field
# ============================================================================

# Revision D's step on each new level's routed layout: the groups of section
# 16 of the specification over the level's control registers, clocked and
# stitched into the chains, then routed. It starts from the OpenRCX
# extraction of the routed layout and times at the sign-off period.
COMPACT_SPARE_SCRIPTS = eco/revd/spares.tcl eco/revc/eco.tcl eco/eco.tcl eco/revd/control.txt \
  flow/extract_rcx.tcl flow/libraries.tcl

compact_lefs = $(EXTRACT_LEFS) $(if $(filter gde_top_compact,$(1)),$(foreach part,$(PARTITIONS),$(COMPACT_PARTS)/$(part)/$(part).lef))

# $(call compact_spares,level)
define compact_spares
$(OUT)/$(1)/start/SS.spef: $(OUT)/$(1)/$(call module_of,$(1))_routed.def flow/extract_rcx.tcl
	mkdir -p $$(@D)
	cd $$(@D) && GDE_EXTRACT_LEFS='$$(call compact_lefs,$(1))' GDE_EXTRACT_DEF=$$< GDE_EXTRACT_SPEF=SS.spef \
	  FLOW_HOME=$(FLOW_HOME) $(EXTRACT_RUN) $(ROOT)/flow/extract_rcx.tcl > extract.log 2>&1 || { tail -5 extract.log; exit 1; }

# the routed layout, kept apart from the flow's results, which the final
# layout replaces
$(OUT)/$(1)/routed.odb: $(OUT)/$(1)/$(call module_of,$(1))_routed.def
	cp $(call compact_results,$(1))/6_final.odb $$@

$(OUT)/$(1)/spares.odb: $(OUT)/$(1)/routed.odb $(OUT)/$(1)/start/SS.spef $(COMPACT_SPARE_SCRIPTS) \
    constraints/revc/$(call module_of,$(1))_func.sdc
	rm -f $(OUT)/$(1)/spares_slack.txt
	$$(call in_compact,$(1)) GDE_ECO_ROUND=spares GDE_DONT_USE='$(DONT_USE)' GDE_ECO_FROM=$(OUT)/$(1)/routed.odb \
	  GDE_ECO_SPEF_SS=$(OUT)/$(1)/start/SS.spef GDE_ECO_SPEF_FF=$(OUT)/$(1)/start/SS.spef \
	  GDE_ECO_SDC=$(ROOT)/constraints/revc/$(call module_of,$(1))_func.sdc GDE_EXTRACT_RUN='$(EXTRACT_RUN)' \
	  GDE_EXTRACT_LEFS='$$(call compact_lefs,$(1))' \
	  $(PNR_RUN) $(ROOT)/eco/revd/spares.tcl > $(OUT)/$(1)/spares.log 2>&1 || (tail -20 $(OUT)/$(1)/spares.log; exit 1)
	cat $(OUT)/$(1)/spares_slack.txt
	head -2 $(OUT)/$(1)/spares_cells.txt

# The field becomes the level's final layout: database, DEF and netlist in
# the flow's places, the GDS by the flow's merge, then the clock window and
# the threshold mix.
$(OUT)/$(1)/$(call module_of,$(1))_final.def: $(OUT)/$(1)/spares.odb
	cd $(OUT)/$(1) && for kind in odb def v; do cp spares.$$$$kind $(call compact_results,$(1))/6_final.$$$$kind || exit 1; done
	$$(call orfs_compact,$(1)) do-gds > $(OUT)/$(1)/gds.log 2>&1 || (tail -20 $(OUT)/$(1)/gds.log; exit 1)
	$$(call compact_clock,$(1),6_final)
	$(PYTHON) scripts/check_vt.py --bar 28 $(call module_of,$(1))=$(OUT)/$(1)/spares.v
	cp $(OUT)/$(1)/spares.v $(OUT)/$(1)/$(call module_of,$(1))_final.v
	$$(call compact_export,$(1),6_final,traced)
	cp $(OUT)/$(1)/spares.def $$@
	$$(call compact_draw,$(1),final)
endef
$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_spares,$(level))))

# ============================================================================
# Engine views
# ============================================================================

# LEF and timing views of the wide engine's final layout, one corner a
# session, on the OpenRCX parasitics of its spare field, at the sign-off
# period. The top finds them through its folder of partition links.
.PHONY: views-gde_cal_wide
views-gde_cal_wide: $(WIDE)/gde_cal.lef

$(WIDE)/gde_cal.lef $(WIDE)/gde_cal_slow.lib $(WIDE)/gde_cal_fast.lib &: $(WIDE)/gde_cal_final.def flow/write_views.tcl
	for corner in FF TT SS; do \
	  ($(call in_compact,gde_cal_wide) GDE_CORNER=$$corner GDE_STAGE=6_final GDE_DFE_PERIOD_PS=$(COMPACT_SIGNOFF_PS) \
	    GDE_VIEWS_SPEF=$(WIDE)/spares.spef $(PNR_RUN) $(ROOT)/flow/write_views.tcl > $(WIDE)/views_$$corner.log 2>&1) || \
	    { tail -20 $(WIDE)/views_$$corner.log; exit 1; }; \
	done

$(COMPACT_PARTS)/%:
	mkdir -p $(@D)
	ln -sfn $(COMPACT_PART_$*) $@

$(OUT)/signoff/compact/%:
	mkdir -p $(@D)
	ln -sfn $(COMPACT_RUN_$*) $@

COMPACT_VIEWS = $(foreach part,$(PARTITIONS),$(COMPACT_PART_$(part))/$(part).lef \
  $(COMPACT_PART_$(part))/$(part)_slow.lib $(COMPACT_PART_$(part))/$(part)_fast.lib \
  $(COMPACT_PART_$(part))/$(part)_final.def) | $(COMPACT_LINKS)

$(COMPACT)/gp.done: $(COMPACT_VIEWS)

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: $(addprefix signoff-,$(COMPACT_LEVELS))
$(addprefix signoff-,$(COMPACT_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -D build=$(OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(OUT)/signoff/$* \
	  2>&1 | tee $(OUT)/$*/signoff.log

# ============================================================================
# Equivalence
# ============================================================================

# The wide engine's routed netlist against the RTL, multipliers included, as
# revision A's engine is proved, with its own synthesis stages as hints
.PHONY: equiv-gde_cal_wide equiv-spares-gde_cal_wide equiv-spares-gde_top_compact
equiv-gde_cal_wide: $(WIDE)/gde_cal_routed.def
	rm -rf $(OUT)/equiv/gde_cal_wide && mkdir -p $(OUT)/equiv/gde_cal_wide/in
	$(call synth_reference,gde_cal,$(addprefix $(ROOT)/,$(call design_rtl,gde_cal)),$(OUT)/equiv/gde_cal_wide/in/reference.v,scan_out,)
	cp -r $(WIDE)/synth/stages $(OUT)/equiv/gde_cal_wide/in/stages
	$(PYTHON) scripts/strip_scan.py $(WIDE)/gde_cal_routed.v $(OUT)/equiv/gde_cal_wide/in/netlist.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SYNTH_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
	  $(call equiv_job,gde_cal) > $(OUT)/equiv/gde_cal_wide/job.yaml
	cd $$(realpath $(OUT)/equiv/gde_cal_wide) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	tail -5 $(OUT)/equiv/gde_cal_wide/equiv.log

# Each level's final netlist, with its spare field, against its routed one
COMPACT_EQUIV_LIBS_gde_cal_wide    = $(SYNTH_LIBS)
COMPACT_EQUIV_LIBS_gde_top_compact = $(SYNTH_LIBS) $(foreach part,$(PARTITIONS),$(COMPACT_PARTS)/$(part)/$(part)_slow.lib)
COMPACT_EQUIV_CLOCKS_gde_cal_wide    = 'dfe_clk'
COMPACT_EQUIV_CLOCKS_gde_top_compact = 'dfe_clk', 'apb_clk'
COMPACT_EQUIV_CONTROL_gde_top_compact = control_rule: off

define compact_equiv_spares
equiv-spares-$(1): $(OUT)/$(1)/$(call module_of,$(1))_final.def
	rm -rf $(OUT)/equiv/$(1)_spares && mkdir -p $(OUT)/equiv/$(1)_spares/in
	cp $(OUT)/$(1)/$(call module_of,$(1))_routed.v $(OUT)/equiv/$(1)_spares/in/golden.v
	cp $(OUT)/$(1)/$(call module_of,$(1))_final.v $(OUT)/equiv/$(1)_spares/in/revised.v
	sed -e "s|@TOP@|$(call module_of,$(1))|" \
	    -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(patsubst %,'%',$$(COMPACT_EQUIV_LIBS_$(1))))|" \
	    -e "s|@CLOCKS@|$(COMPACT_EQUIV_CLOCKS_$(1))|" \
	    -e "s|@CONTROL@|$(COMPACT_EQUIV_CONTROL_$(1))|" $(ECO_JOB_d) > $(OUT)/equiv/$(1)_spares/job.yaml
	cd $$$$(realpath $(OUT)/equiv/$(1)_spares) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	echo "$(1) spares: $$$$(grep -o 'Verdict: [A-Z]*' $(OUT)/equiv/$(1)_spares/equiv.log)"
endef
$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_equiv_spares,$(level))))

# ============================================================================
# Checks
# ============================================================================

# SLVT share of each level and of the whole, on revision D's slice
.PHONY: check-vt-compact check-scan-compact spare-field-compact
check-vt-compact: $(COMPACT)/gde_top_final.def
	$(PYTHON) scripts/check_vt.py --bar 28 $(foreach module,gde_slice gde_cal gde_top,$(module)=$(COMPACT_PARTS)/$(module)/$(module)_final.v)

# Scan shift through every chain of the derivative, on the chains traced from
# each level's final database. The slice's are revision D's, traced by make
# scan-chains-d, which make signoff runs before.
check-scan-compact: $(COMPACT)/gde_top_final.def | $(COMPACT_LINKS)
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan.py --build $(COMPACT_PARTS) --stage traced $(LEVELS)

# The spare field of both new levels against section 16's bars
spare-field-compact: $(COMPACT)/gde_top_final.def | $(COMPACT_LINKS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/spare_field.py \
	  $(COMPACT_PARTS)/gde_cal/gde_cal_final.def $(COMPACT_PARTS)/gde_top/gde_top_final.def \
	  > $(COMPACT_PARTS)/spare_field.txt; status=$$?; cat $(COMPACT_PARTS)/spare_field.txt; exit $$status

# ============================================================================
# Pictures
# ============================================================================

# the compact top placed and final, and the wide engine final, for the
# documents; make pictures makes them too
.PHONY: pictures-compact
pictures: pictures-compact
pictures-compact:
	for input in $(COMPACT)/gde_top_placed.png $(COMPACT)/gde_top_final.png $(WIDE)/gde_cal_final.png; do \
	  test -f $$input || { echo "pictures: no $$input"; exit 1; }; \
	done
	mkdir -p doc/layout
	convert $(COMPACT)/gde_top_placed.png -resize 700x -strip -colors 64 doc/layout/gde_top_compact_placed.png
	convert $(COMPACT)/gde_top_final.png -resize 700x -strip -colors 64 doc/layout/gde_top_compact_final.png
	convert $(WIDE)/gde_cal_final.png -resize 700x -strip -colors 64 doc/layout/gde_cal_wide_final.png

# The checks that hold a floorplan, on the derivative's own entry of
# flow/designs.toml
.PHONY: check-floorplan-compact check-clock-compact flat-compact fronthaul-lane-compact drop-maps-compact
.PHONY: supply-points-compact exception-cover-compact
check-floorplan-compact:
	$(MAKE) --no-print-directory check-floorplan DESIGN=compact STAGE=traced

check-clock-compact:
	$(MAKE) --no-print-directory check-clock DESIGN=compact

flat-compact:
	$(MAKE) --no-print-directory flat-timing DESIGN=compact

fronthaul-lane-compact:
	$(MAKE) --no-print-directory fronthaul-lane DESIGN=compact

drop-maps-compact:
	$(MAKE) --no-print-directory drop-maps DESIGN=compact

# The engine's landings from its LEF, then the compact top's stacks on every
# landing of every partition and its bump array
supply-points-compact: $(COMPACT)/gde_top_final.def
	$(MAKE) --no-print-directory landings bumps DESIGN=compact

# Every exception by endpoint, on the engine and the top; the slices' are
# revision D's (make exception-cover-d). The derivative's folders stand in
# for a revision's.
ECO_DIR_compact        = $(COMPACT_PARTS)
ECO_NAME_compact       = compact
ECO_SDC_compact        = revc
ECO_PERIOD_compact     = $(COMPACT_SIGNOFF_PS)
CHECK_LEVELS_compact   = gde_cal gde_top
REVISION_LABEL_compact = compact

exception-cover-compact: | $(COMPACT_LINKS)
	$(call exception_cover,compact)

# ============================================================================
# Comparison with revision D1
# ============================================================================

# Worst setup slack at 870 ps of the broadcast into each slice, the engine's
# estimates into the store, the fronthaul lane to slice 3 and the CFR lane
# from slice 0, flat, in the derivative and in revision D1
COMPARE_GROUPS = $(foreach index,0 1 2 3,{broadcast_slice$(index) {u_broadcast.* u_coef_store.*} {u_slice$(index)/*}}) \
  {estimates_store {u_cal/*} {u_coef_store.*}} {cfr_lane_slice0 {u_slice0/*} {cfr_*}}

.PHONY: compare-compact
compare-compact:
	GDE_LANE_GROUPS='$(COMPARE_GROUPS)' $(MAKE) --no-print-directory fronthaul-lane DESIGN=compact LANE_DIR=$(OUT)/compare/lane
	GDE_LANE_GROUPS='$(COMPARE_GROUPS)' $(MAKE) --no-print-directory fronthaul-lane-d1 LANE_DIR=$(OUT)/compare/lane
	for folder in lane_compact lane_revd1; do echo "$$folder"; cat $(OUT)/compare/$$folder/lane.txt $(OUT)/compare/$$folder/groups.txt; done

# The same paths at the top, judged at global placement and global route, in
# the compact top and in the base's top (revision A's layout, which revisions
# B to D1 keep), at 870 ps
GROUP_STAGES = 3_3_place_gp 5_1_grt

.PHONY: groups-compact
groups-compact: $(COMPACT)/grt.done $(OUT)/gde_top/grt.done
	for stage in $(GROUP_STAGES); do \
	  ($(call in_compact,gde_top_compact) GDE_STAGE=$$stage GDE_GROUPS_PERIOD=$(COMPACT_SIGNOFF_PS) \
	    $(PNR_RUN) $(ROOT)/flow/report_groups.tcl > groups_$$stage.log 2>&1) || { tail -5 $(COMPACT)/groups_$$stage.log; exit 1; }; \
	  ($(call in_level,gde_top) GDE_STAGE=$$stage GDE_GROUPS_PERIOD=$(COMPACT_SIGNOFF_PS) \
	    $(PNR_RUN) $(ROOT)/flow/report_groups.tcl > groups_$$stage.log 2>&1) || { tail -5 $(OUT)/gde_top/groups_$$stage.log; exit 1; }; \
	done
	for stage in $(GROUP_STAGES); do \
	  echo "compact top, $$stage"; cat $(COMPACT)/groups_$${stage}_$(COMPACT_SIGNOFF_PS).txt; \
	  echo "base top, $$stage"; cat $(OUT)/gde_top/groups_$${stage}_$(COMPACT_SIGNOFF_PS).txt; \
	done
