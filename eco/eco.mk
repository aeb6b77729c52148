# ----------------------------------------------------------------------------
# eco.mk : timing ECO rounds, views, proofs and sign-off
# ----------------------------------------------------------------------------

REVB        = $(OUT)/revb
REVC        = $(OUT)/revc
REVD        = $(OUT)/revd
REVD1       = $(OUT)/revd1
ECO_SIGNOFF = $(OUT)/signoff
ECO_SCRIPTS = eco/eco.tcl flow/libraries.tcl

# rounds of each level, in order: revision B, then revision C
ECO_ROUNDS_gde_slice ?= round1
ECO_ROUNDS_gde_cal   ?= round1
ECO_ROUNDS_gde_top   ?= round1

ECO_ROUNDS_C_gde_slice ?= round1
ECO_ROUNDS_C_gde_cal   ?= round1
ECO_ROUNDS_C_gde_top   ?= round1

# ============================================================================
# Revisions
# ============================================================================

# Each revision starts from the one before: B from revision A's final
# databases and sign-off parasitics, C from revision B's, and D, which adds
# the spare field in one step of its own, from revision C's final databases
# and their OpenRCX parasitics. D runs at C's period on C's constraints.
ECO_DIR_b     = $(REVB)
ECO_DIR_c     = $(REVC)
ECO_DIR_d     = $(REVD)
ECO_DIR_d1    = $(REVD1)
ECO_NAME_b    = revb
ECO_NAME_c    = revc
ECO_NAME_d    = revd
ECO_NAME_d1   = revd1
ECO_SDC_b     = revb
ECO_SDC_c     = revc
ECO_SDC_d     = revc
ECO_SDC_d1    = revc
ECO_PERIOD_b  = 893
ECO_PERIOD_c  = 870
ECO_PERIOD_d  = 870
ECO_PERIOD_d1 = 870
ECO_ROUNDS_b  = $(ECO_ROUNDS_$(1))
ECO_ROUNDS_c  = $(ECO_ROUNDS_C_$(1))
ECO_ROUNDS_d  = spares
ECO_ROUNDS_d1 = metal
ECO_SCRIPT_b  = eco/$(1).tcl
ECO_SCRIPT_c  = eco/revc/$(1).tcl
ECO_SCRIPT_d  = eco/revd/$(1).tcl
ECO_SCRIPT_d1 = eco/revd1/map.tcl
ECO_EXTRA_b   =
ECO_EXTRA_c   = eco/revc/eco.tcl flow/extract_rcx.tcl
ECO_EXTRA_d   = eco/revc/eco.tcl eco/revd/control.txt flow/extract_rcx.tcl
ECO_EXTRA_d1  = eco/revc/eco.tcl eco/revd1/route.tcl eco/revd1/finish.tcl flow/extract_rcx.tcl
ECO_START_b   = $(call results,$(1))/6_final.odb
ECO_START_c   = $(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).odb
ECO_START_d   = $(REVC)/$(1)/$(lastword $(ECO_ROUNDS_C_$(1))).odb
ECO_START_d1  = $(REVD)/$(1)/spares.odb
ECO_PARA_b    = $(ECO_SIGNOFF)/$(1)/parasitics
ECO_PARA_c    = $(if $(filter gde_top,$(1)),$(REVC)/gde_top/start,$(ECO_SIGNOFF)/revb/$(1)/parasitics)
ECO_PARA_d    = $(REVD)/$(1)/start
ECO_PARA_d1   = $(REVD1)/$(1)/start
ECO_GOLDEN_b  = $(OUT)/$(1)/$(1)_final.v
ECO_GOLDEN_c  = $(REVB)/$(1)/$(1)_final.v
ECO_GOLDEN_d  = $(REVC)/$(1)/$(1)_final.v

rounds_of = $(call ECO_ROUNDS_$(2),$(1))

# Revision C's rounds extract their parasitics with OpenRCX from the round's
# DEF, on the LEFs that the sign-off command reads.
OPENROAD    ?= openroad
EXTRACT_RUN  = $(OPENROAD) -no_splash -no_init -exit -threads 1
EXTRACT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
               $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_ENV_b     =
ECO_ENV_c     = GDE_ECO_SDC=$(ROOT)/constraints/revc/$(1)_func.sdc GDE_EXTRACT_RUN='$(EXTRACT_RUN)' \
  GDE_EXTRACT_LEFS='$(EXTRACT_LEFS) $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVC)/$(part)/$(part).lef))'
ECO_ENV_d     = GDE_ECO_SDC=$(ROOT)/constraints/revc/$(1)_func.sdc GDE_EXTRACT_RUN='$(EXTRACT_RUN)' \
  GDE_EXTRACT_LEFS='$(EXTRACT_LEFS) $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVD)/$(part)/$(part).lef))'
ECO_ENV_d1    = $(ECO_ENV_d) GDE_PNR_RUN='$(PNR_RUN)'

# The level's layout scripts, run in the revision's folder, which stands in
# for the level's build folder: views, clock checks and the top's libraries
# are then read from the revision.
# $(call in_rev,level,revision)
in_rev   = $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call in_level,$(1))) GDE_OUT=$(ECO_DIR_$(2))
orfs_rev = $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call orfs,$(1))) GDE_OUT=$(ECO_DIR_$(2))
in_revb  = $(call in_rev,$(1),b)

.PHONY: eco eco-c eco-d eco-d1-gde_top check-vt-b check-vt-c check-vt-d FORCE
eco: $(foreach level,$(LEVELS),eco-$(level))
eco-c: $(foreach level,$(LEVELS),eco-c-$(level))
eco-d: $(foreach level,$(LEVELS),eco-d-$(level))

# ============================================================================
# Rounds
# ============================================================================

# A round is redone when the content of its inputs changes, not their dates:
# its checksum file is rewritten only when a sum differs. Several make calls
# may check one round at once, so each writes its sums to a file of its own
# before comparing; a shared scratch file let one call replace the checksum
# file with another's half-written sums, which redid a finished round.
# $(call eco_round,level,round,previous database,previous SS SPEF,previous FF SPEF,revision)
define eco_round
$(ECO_DIR_$(6))/$(1)/$(2).sum: $(3) $(4) $(5) $(call ECO_SCRIPT_$(6),$(2)) $(ECO_SCRIPTS) $(ECO_EXTRA_$(6)) \
    constraints/$(ECO_SDC_$(6))/$(1)_func.sdc constraints/$(1).sdc flow/$(1)/config.mk \
    $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(ECO_DIR_$(6))/$(part)/$(part)_slow.lib $(ECO_DIR_$(6))/$(part)/$(part)_fast.lib)) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; md5sum $$(filter-out FORCE,$$^) > $$$$new && echo '$$(DONT_USE)' | md5sum >> $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(ECO_DIR_$(6))/$(1)/$(2).odb: $(ECO_DIR_$(6))/$(1)/$(2).sum
	rm -f $(ECO_DIR_$(6))/$(1)/$(2)_slack.txt
	$$(call in_rev,$(1),$(6)) GDE_ECO_ROUND=$(2) GDE_DONT_USE='$(DONT_USE)' GDE_ECO_FROM=$(3) GDE_ECO_SPEF_SS=$(4) GDE_ECO_SPEF_FF=$(5) \
	  $(call ECO_ENV_$(6),$(1)) $(PNR_RUN) $(ROOT)/$(call ECO_SCRIPT_$(6),$(2)) > $(ECO_DIR_$(6))/$(1)/$(2).log 2>&1 || \
	  (tail -20 $(ECO_DIR_$(6))/$(1)/$(2).log; exit 1)
	cat $(ECO_DIR_$(6))/$(1)/$(2)_slack.txt
	head -2 $(ECO_DIR_$(6))/$(1)/$(2)_cells.txt
endef

# The first round of a level starts from the revision before and the
# sign-off command's parasitics of it; each later round from the round
# before and its parasitics. Revision C's top reads OpenRCX's extraction of
# revision B's final top in place of the sign-off parasitics, which it equals
# (runs/r11_correlation.rst), so that it need not wait for revision B's top
# run.
$(REVC)/gde_top/start/SS.spef: $(REVB)/gde_top/gde_top_final.def flow/extract_rcx.tcl
	mkdir -p $(@D)
	cd $(@D) && GDE_EXTRACT_LEFS='$(EXTRACT_LEFS) $(foreach part,$(PARTITIONS),$(REVB)/$(part)/$(part).lef)' \
	  GDE_EXTRACT_DEF=$< GDE_EXTRACT_SPEF=SS.spef FLOW_HOME=$(FLOW_HOME) \
	  $(EXTRACT_RUN) $(ROOT)/flow/extract_rcx.tcl > extract.log 2>&1 || { tail -5 extract.log; exit 1; }
	cp $@ $(@D)/FF.spef
$(REVC)/gde_top/start/FF.spef: $(REVC)/gde_top/start/SS.spef

# Revision D starts from the OpenRCX extraction of revision C's last round,
# for both corners.
$(REVD)/%/start/SS.spef: $(REVC)/%/round1.spef
	mkdir -p $(@D)
	cp $< $@
$(REVD)/%/start/FF.spef: $(REVC)/%/round1.spef
	mkdir -p $(@D)
	cp $< $@

# Revision D1 changes the top alone, on revision D's extraction and
# partitions. The partitions' folders are links to revision D's, so that the
# top's views, libraries and GDS merge find them where they look.
$(REVD1)/gde_top/start/SS.spef $(REVD1)/gde_top/start/FF.spef: $(REVD)/gde_top/spares.spef
	mkdir -p $(@D)
	cp $< $@

REVD1_LINKED = $(foreach part,$(PARTITIONS),$(foreach file,$(part)_slow.lib $(part)_fast.lib $(part).lef $(part)_final.def,$(REVD1)/$(part)/$(file)))
$(REVD1_LINKED): $(REVD1)/%: $(REVD)/%
	mkdir -p $(REVD1)
	ln -sfn $(REVD)/$(firstword $(subst /, ,$*)) $(REVD1)/$(firstword $(subst /, ,$*))

# $(call eco_level,level,revision)
define eco_level
$(eval $(call eco_round,$(1),$(firstword $(call rounds_of,$(1),$(2))),$(call ECO_START_$(2),$(1)),$(call ECO_PARA_$(2),$(1))/SS.spef,$(call ECO_PARA_$(2),$(1))/FF.spef,$(2)))
$(foreach index,$(wordlist 2,$(words $(call rounds_of,$(1),$(2))),1 2 3 4 5 6 7 8 9),$(eval $(call eco_round,$(1),$(word $(index),$(call rounds_of,$(1),$(2))),$(ECO_DIR_$(2))/$(1)/$(word $(shell expr $(index) - 1),$(call rounds_of,$(1),$(2))).odb,$(ECO_DIR_$(2))/$(1)/$(word $(shell expr $(index) - 1),$(call rounds_of,$(1),$(2))).spef,$(ECO_DIR_$(2))/$(1)/$(word $(shell expr $(index) - 1),$(call rounds_of,$(1),$(2))).spef,$(2))))

# The last round becomes the level's final layout: database, DEF and netlist
# in the flow's places, the GDS by the flow's merge, then the clock window
# and the threshold mix.
$(ECO_DIR_$(2))/$(1)/$(1)_final.def: $(ECO_DIR_$(2))/$(1)/$(lastword $(call rounds_of,$(1),$(2))).odb \
    $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(ECO_DIR_$(2))/$(part)/$(part)_final.def $(ECO_DIR_$(2))/$(part)/$(part).lef))
	mkdir -p $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call results,$(1))) $(ECO_DIR_$(2))/$(1)/logs/asap7/$(1)/base $(ECO_DIR_$(2))/$(1)/reports/asap7/$(1)/base
	cd $(ECO_DIR_$(2))/$(1) && for kind in odb def v; do \
	  cp $(lastword $(call rounds_of,$(1),$(2))).$$$$kind $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call results,$(1)))/6_final.$$$$kind || exit 1; \
	done
	cp $(call results,$(1))/6_final.sdc $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call results,$(1)))/6_final.sdc
	$$(call orfs_rev,$(1),$(2)) do-gds > $(ECO_DIR_$(2))/$(1)/gds.log 2>&1 || (tail -20 $(ECO_DIR_$(2))/$(1)/gds.log; exit 1)
	$$(call in_rev,$(1),$(2)) GDE_STAGE=6_final $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > $(ECO_DIR_$(2))/$(1)/clock_6_final.log 2>&1 || \
	  { tail -12 $(ECO_DIR_$(2))/$(1)/clock_6_final.log; exit 1; }
	cat $(ECO_DIR_$(2))/$(1)/clock_6_final.txt
	$(PYTHON) scripts/check_vt.py --bar 28 $(1)=$(ECO_DIR_$(2))/$(1)/$(lastword $(call rounds_of,$(1),$(2))).v
	cp $(ECO_DIR_$(2))/$(1)/$(lastword $(call rounds_of,$(1),$(2))).v $(ECO_DIR_$(2))/$(1)/$(1)_final.v
	cp $(ECO_DIR_$(2))/$(1)/$(lastword $(call rounds_of,$(1),$(2))).def $$@
endef

define eco_targets
.PHONY: eco-$(1) eco-c-$(1) eco-d-$(1)
eco-$(1): $(REVB)/$(1)/$(1)_final.def
eco-c-$(1): $(REVC)/$(1)/$(1)_final.def
eco-d-$(1): $(REVD)/$(1)/$(1)_final.def
endef
$(foreach level,$(LEVELS),$(eval $(call eco_targets,$(level))))
$(foreach revision,b c d,$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level),$(revision)))))
$(eval $(call eco_level,gde_top,d1))
eco-d1-gde_top: $(REVD1)/gde_top/gde_top_final.def

# SLVT share of every level and of the whole, against the revision's cap
check-vt-b check-vt-c check-vt-d: check-vt-%:
	$(PYTHON) scripts/check_vt.py --bar 28 $(foreach level,$(LEVELS),$(level)=$(ECO_DIR_$*)/$(level)/$(level)_final.v)

# ============================================================================
# Partition views
# ============================================================================

# LEF and timing views of an ECO'd partition, one corner a session.
# Revision C's views time the partition on the OpenRCX parasitics of its last
# round.
ECO_VIEWS_ENV_b =
ECO_VIEWS_ENV_c = GDE_VIEWS_SPEF=$(REVC)/$(1)/$(lastword $(ECO_ROUNDS_C_$(1))).spef
ECO_VIEWS_ENV_d = GDE_VIEWS_SPEF=$(REVD)/$(1)/spares.spef
ECO_VIEWS_DEP_b = flow/write_views.tcl
ECO_VIEWS_DEP_c = flow/write_views.tcl $(REVC)/$(1)/$(lastword $(ECO_ROUNDS_C_$(1))).spef
ECO_VIEWS_DEP_d = flow/write_views.tcl $(REVD)/$(1)/spares.spef

# $(call eco_views,level,revision)
define eco_views
.PHONY: views-$(2)-$(1)
views-$(2)-$(1): $(ECO_DIR_$(2))/$(1)/$(1).lef
$(ECO_DIR_$(2))/$(1)/$(1).lef $(ECO_DIR_$(2))/$(1)/$(1)_slow.lib $(ECO_DIR_$(2))/$(1)/$(1)_fast.lib &: \
    $(ECO_DIR_$(2))/$(1)/$(lastword $(call rounds_of,$(1),$(2))).odb $(call ECO_VIEWS_DEP_$(2),$(1))
	mkdir -p $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call results,$(1)))
	cp $(ECO_DIR_$(2))/$(1)/$(lastword $(call rounds_of,$(1),$(2))).odb $(subst $(OUT)/,$(ECO_DIR_$(2))/,$(call results,$(1)))/6_final.odb
	for corner in FF TT SS; do \
	  ($$(call in_rev,$(1),$(2)) GDE_CORNER=$$$$corner GDE_STAGE=6_final GDE_DFE_PERIOD_PS=$(ECO_PERIOD_$(2)) \
	    $(call ECO_VIEWS_ENV_$(2),$(1)) $(PNR_RUN) $(ROOT)/flow/write_views.tcl > $(ECO_DIR_$(2))/$(1)/views_$$$$corner.log 2>&1) || \
	    { tail -20 $(ECO_DIR_$(2))/$(1)/views_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach revision,b c d,$(foreach level,$(PARTITIONS),$(eval $(call eco_views,$(level),$(revision)))))

# ============================================================================
# Equivalence
# ============================================================================

# Every round's netlist against the final netlist of the revision before, of
# the same level, with scan held off and the registers paired by name. The
# partitions stand at the top as boxes, by the revision's views. The checker
# refuses links in its path, so each proof runs in its real folder.
ECO_JOB = $(dir $(EQUIV_JOB))$(subst gde_slice,eco,$(notdir $(EQUIV_JOB)))
ECO_JOB_d = $(dir $(EQUIV_JOB))$(subst gde_slice,spares,$(notdir $(EQUIV_JOB)))
ECO_LIBS_gde_top_b = $(foreach part,$(PARTITIONS),$(REVB)/$(part)/$(part)_slow.lib)
ECO_LIBS_gde_top_c = $(foreach part,$(PARTITIONS),$(REVC)/$(part)/$(part)_slow.lib)
ECO_LIBS_gde_top_d = $(foreach part,$(PARTITIONS),$(REVD)/$(part)/$(part)_slow.lib)
ECO_CLOCKS_gde_top = 'dfe_clk', 'apb_clk'
ECO_CONTROL_gde_top = control_rule: off

# $(call eco_equiv,level,revision)
define eco_equiv
.PHONY: equiv-$(2)-$(1)
equiv-$(2)-$(1): $(ECO_DIR_$(2))/$(1)/$(1)_final.def
	for round in $(call rounds_of,$(1),$(2)); do \
	  dir=$(ECO_DIR_$(2))/equiv/$(1)/$$$$round; \
	  rm -rf $$$$dir && mkdir -p $$$$dir/in && \
	  cp $(call ECO_GOLDEN_$(2),$(1)) $$$$dir/in/golden.v && \
	  cp $(ECO_DIR_$(2))/$(1)/$$$$round.v $$$$dir/in/revised.v && \
	  sed -e "s|@TOP@|$(1)|" \
	      -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(patsubst %,'%',$$(SYNTH_LIBS) $$(ECO_LIBS_$(1)_$(2))))|" \
	      -e "s|@CLOCKS@|$(or $(ECO_CLOCKS_$(1)),'dfe_clk')|" \
	      -e "s|@CONTROL@|$(ECO_CONTROL_$(1))|" $$(or $$(ECO_JOB_$(2)),$$(ECO_JOB)) > $$$$dir/job.yaml && \
	  (cd $$$$(realpath $$$$dir) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1) || \
	    { tail -30 $$$$dir/equiv.log; exit 1; }; \
	  echo "$(1) $$$$round: $$$$(grep -o 'Verdict: [A-Z]*' $$$$dir/equiv.log)"; \
	done
endef
$(foreach revision,b c d,$(foreach level,$(LEVELS),$(eval $(call eco_equiv,$(level),$(revision)))))

# ============================================================================
# Sign-off
# ============================================================================

# $(call eco_signoff,level,revision)
define eco_signoff
.PHONY: signoff-$(2)-$(1)
signoff-$(2)-$(1):
	signoff run signoff/$(ECO_NAME_$(2))/$(1).toml -D build=$(OUT) -j $(SIGNOFF_THREADS) --out $(OUT)/signoff/$(ECO_NAME_$(2))/$(1) \
	  $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_DIR_$(2))/signoff_$(1).log
endef
$(foreach revision,b c d,$(foreach level,$(LEVELS),$(eval $(call eco_signoff,$(level),$(revision)))))
$(eval $(call eco_signoff,gde_top,d1))

# ============================================================================
# Flat timing
# ============================================================================

# The flat check of the Makefile on the revision's netlists and the
# parasitics of its sign-off runs, which it finds under the revision's
# folder. Its column at the revision's period is the one that counts here.
.PHONY: flat-b flat-c flat-d
flat-b flat-c flat-d: flat-%:
	ln -sfn $(OUT)/signoff/$(ECO_NAME_$*) $(ECO_DIR_$*)/signoff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing BUILD=$(ECO_DIR_$*) FLAT_PERIOD=$(ECO_PERIOD_$*)

# Revision D1's flat design is its own top on revision D's partitions, each
# with the parasitics of its own sign-off run.
.PHONY: flat-d1
flat-d1: $(REVD1_LINKED)
	rm -rf $(REVD1)/signoff && mkdir -p $(REVD1)/signoff
	ln -sfn $(OUT)/signoff/revd1/gde_top $(REVD1)/signoff/gde_top
	$(foreach part,$(PARTITIONS),ln -sfn $(OUT)/signoff/revd/$(part) $(REVD1)/signoff/$(part) &&) true
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing BUILD=$(REVD1) FLAT_PERIOD=$(ECO_PERIOD_d1)

# ============================================================================
# Extraction correlation
# ============================================================================

# Revision B's final layout of a level, extracted by the layout tool (its
# last round's SPEF) and by OpenRCX, each against the sign-off parasitics on
# the worst 100 setup endpoints at revision C's period. The endpoints and
# their nets come from the sign-off parasitics.
CORRELATE_DIR = $(REVC)/correlation

define eco_correlate
.PHONY: correlate-$(1)
correlate-$(1):
	rm -rf $(CORRELATE_DIR)/$(1) && mkdir -p $(CORRELATE_DIR)/$(1)
	cd $(CORRELATE_DIR)/$(1) && GDE_EXTRACT_LEFS='$(EXTRACT_LEFS) $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVB)/$(part)/$(part).lef))' \
	  GDE_EXTRACT_DEF=$(REVB)/$(1)/$(1)_final.def GDE_EXTRACT_SPEF=rcx.spef FLOW_HOME=$(FLOW_HOME) \
	  $(EXTRACT_RUN) $(ROOT)/flow/extract_rcx.tcl > extract.log 2>&1 || { tail -5 extract.log; exit 1; }
	for spef in signoff tool rcx; do \
	  case $$$$spef in \
	    signoff) file=$(ECO_SIGNOFF)/revb/$(1)/parasitics/SS.spef ;; \
	    tool)    file=$(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).spef ;; \
	    rcx)     file=$(CORRELATE_DIR)/$(1)/rcx.spef ;; \
	  esac; \
	  (cd $(CORRELATE_DIR)/$(1) && env GDE_LEVEL=$(1) GDE_ROOT=$(ROOT) GDE_OUT=$(REVB) FLOW_HOME=$(FLOW_HOME) \
	    GDE_CORRELATE_ODB=$(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).odb GDE_CORRELATE_SPEF=$$$$file \
	    GDE_CORRELATE_SDC=$(ROOT)/constraints/revc/$(1)_func.sdc GDE_CORRELATE_OUT=ends_$$$$spef.txt \
	    $$$$([ $$$$spef = signoff ] || echo GDE_CORRELATE_ENDS=ends_signoff.txt) \
	    $(PNR_RUN) $(ROOT)/flow/correlate.tcl > ends_$$$$spef.log 2>&1) || { tail -5 $(CORRELATE_DIR)/$(1)/ends_$$$$spef.log; exit 1; }; \
	done
	for spef in tool rcx; do \
	  other=$(CORRELATE_DIR)/$(1)/rcx.spef; \
	  [ $$$$spef = rcx ] || other=$(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).spef; \
	  $(PYTHON) scripts/correlate_rc.py --def $(REVB)/$(1)/$(1)_final.def \
	    --ends $(CORRELATE_DIR)/$(1)/ends_signoff.txt $(CORRELATE_DIR)/$(1)/ends_$$$$spef.txt \
	    --spef $(ECO_SIGNOFF)/revb/$(1)/parasitics/SS.spef $$$$other \
	    --names signoff $$$$spef > $(CORRELATE_DIR)/$(1)/$$$$spef.txt || exit 1; \
	  cat $(CORRELATE_DIR)/$(1)/$$$$spef.txt; \
	done
endef
$(foreach level,gde_slice gde_top,$(eval $(call eco_correlate,$(level))))

# ============================================================================
# Scan and floorplan checks of revisions D and D1
# ============================================================================

# The spare flip-flops join the chains, so the chains are traced again from
# the revision's final databases, and the scan shift and floorplan checks
# read them there. The trace writes its own DEF and netlist (LEVEL_traced),
# since sign-off runs may read the final ones at the same time. D1's
# partitions are D's. The build keeps revision D's slice alone, on which
# revisions D2 and D3 stand (flow/revd2.mk, flow/revd3.mk).
REV_LEVELS_d  = gde_slice
REV_LEVELS_d1 = gde_top

# $(call rev_checks,revision)
define rev_checks
.PHONY: scan-chains-$(1) check-scan-$(1) check-floorplan-$(1)
scan-chains-$(1): $(foreach level,$(REV_LEVELS_$(1)),$(ECO_DIR_$(1))/$(level)/$(level)_final.def)
	@test -n "$(REV_LEVELS_$(1))" -a -n "$(ECO_DIR_$(1))" || { echo "revision $(1) names no levels or folder"; exit 1; }
	for level in $(REV_LEVELS_$(1)); do \
	  (cd $(ECO_DIR_$(1))/$$$$level && GDE_LEVEL=$$$$level GDE_RESULTS=$(ECO_DIR_$(1))/$$$$level/results/asap7/$$$$level/base \
	    GDE_ROOT=$(ROOT) GDE_STAGE=6_final GDE_NAME=traced $(PNR_RUN) $(ROOT)/flow/export.tcl > export_traced.log 2>&1) || \
	    { tail -20 $(ECO_DIR_$(1))/$$$$level/export_traced.log; exit 1; }; \
	done

check-scan-$(1): scan-chains-$(1) $(if $(filter d1 d2 d3,$(1)),scan-chains-d)
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan.py --build $(ECO_DIR_$(1)) --stage traced $(LEVELS)

check-floorplan-$(1): scan-chains-$(1)
	@test -n "$(REV_LEVELS_$(1))" || { echo "revision $(1) names no levels"; exit 1; }
	for level in $(REV_LEVELS_$(1)); do \
	  $(PYTHON) scripts/check_floorplan.py --level $$$$level --stage final --def $(ECO_DIR_$(1))/$$$$level/$$$${level}_traced.def \
	    --config flow/$$$$level/config.mk --scan $(ECO_DIR_$(1))/$$$$level/scan_chains_traced.txt \
	    $$$$([ $$$$level = gde_top ] && echo --lef $(foreach part,$(PARTITIONS),$(ECO_DIR_$(1))/$(part)/$(part).lef)) || exit 1; \
	done
endef
$(foreach revision,d d1,$(eval $(call rev_checks,$(revision))))
include eco/revd/field.mk
