# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of revision D3
# ----------------------------------------------------------------------------

HANDOFF      = $(OUT)/handoff
HANDOFF_WORK = $(HANDOFF)/work
REVISIONS    = revD3

# where each revision keeps its layouts, sign-off runs and mode SDCs
HANDOFF_BUILD_revA   = $(OUT)
HANDOFF_BUILD_revB   = $(OUT)/revb
HANDOFF_BUILD_revC   = $(OUT)/revc
HANDOFF_BUILD_revD   = $(OUT)/revd
HANDOFF_BUILD_revD1  = $(OUT)/revd1
HANDOFF_BUILD_compact = $(OUT)/compact
HANDOFF_BUILD_revD2  = $(OUT)/revd2
HANDOFF_BUILD_revD3  = $(OUT)/revd3
HANDOFF_SIGNOFF_revA = $(OUT)/signoff
HANDOFF_SIGNOFF_revB = $(OUT)/signoff/revb
HANDOFF_SIGNOFF_revC = $(OUT)/signoff/revc
HANDOFF_SIGNOFF_revD = $(OUT)/signoff/revd
HANDOFF_SIGNOFF_revD1 = $(OUT)/signoff/revd1
HANDOFF_SIGNOFF_compact = $(OUT)/signoff/compact
HANDOFF_SIGNOFF_revD2 = $(OUT)/signoff/revd2
HANDOFF_SIGNOFF_revD3 = $(OUT)/signoff/revd3
HANDOFF_SDC_revA     = constraints
HANDOFF_SDC_revB     = constraints/revb
HANDOFF_SDC_revC     = constraints/revc
HANDOFF_SDC_revD     = constraints/revc
HANDOFF_SDC_revD1    = constraints/revc
HANDOFF_SDC_compact  = constraints/revc
HANDOFF_SDC_revD2    = constraints/revc
HANDOFF_SDC_revD3    = constraints/revc
HANDOFF_PERIOD_revA  = 930
HANDOFF_PERIOD_revB  = 893
HANDOFF_PERIOD_revC  = 870
HANDOFF_PERIOD_revD  = 870
HANDOFF_PERIOD_revD1 = 870
HANDOFF_PERIOD_compact = 870
HANDOFF_PERIOD_revD2 = 870
HANDOFF_PERIOD_revD3 = 870

# Revision D3's folder holds revision D's slice beside its own engine and
# top (flow/revd3.mk), so its hand-off carries the slice's views too. The
# settings of revisions A to D1 and of the derivative are those of their
# hand-off at release 1.3, and D2's those at commit 310939b, whose RTL they
# were built from.
HANDOFF_LEVELS_revD1 = gde_top
handoff_levels = $(or $(HANDOFF_LEVELS_$(1)),$(LEVELS))

HANDOFF_VIEWS   = slow typical fast
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift

# A partition's views are the ones that its revision's top was built on. The
# top's own views are written here.
handoff_views = $(if $(filter gde_top,$(2)),$(HANDOFF_WORK)/$(1)/gde_top,$(HANDOFF_BUILD_$(1))/$(2))

# Every input is read in the recipe, not named as a prerequisite, so that a
# hand-off never starts the layout or an ECO round again. A missing file
# stops the rule, and so does a sign-off run that is unfinished or that read
# another layout than the level's final DEF.
handoff_need = for file in $(1); do \
    test -s $$$$file || { echo "handoff: missing $$$$file"; exit 1; }; \
  done

.PHONY: handoff $(addprefix handoff-,$(REVISIONS))
handoff: $(addprefix handoff-,$(REVISIONS))

# ============================================================================
# Top views
# ============================================================================

# The top's LEF and Liberty from its final database, one corner a session, on
# its revision's partition views. From revision C on, the views read the
# sign-off parasitics of the corner, as its partitions' views read OpenRCX's. The top's SDC sets the port driver for
# every flow step, and write_timing_model would count it into every arc, so
# the sessions read a copy without it from a root of their own. The top's
# database is written again whenever its partitions' views change, so it
# stands for them as a prerequisite.
define handoff_top_views
$(HANDOFF_WORK)/$(1)/gde_top/gde_top.lef: $(HANDOFF_BUILD_$(1))/gde_top/results/asap7/gde_top/base/6_final.odb \
    flow/write_views.tcl flow/libraries.tcl flow/extract.tcl constraints/gde_top.sdc
	$(call handoff_need,$(foreach part,$(PARTITIONS),$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BUILD_$(1))/$(part)/$(part)_$(view).lib)))
	rm -rf $$(@D) && mkdir -p $$(@D)/root/constraints
	ln -s $(ROOT)/flow $$(@D)/root/flow
	sed -e '/^[[:space:]]*set_driving_cell/d' constraints/gde_top.sdc > $$(@D)/root/constraints/gde_top.sdc
	! grep -n set_driving_cell $$(@D)/root/constraints/gde_top.sdc
	for corner in FF TT SS; do \
	  (cd $$(@D) && GDE_LEVEL=gde_top GDE_RESULTS=$$(<D) GDE_ROOT=$$(@D)/root GDE_OUT=$(HANDOFF_BUILD_$(1)) \
	    FLOW_HOME=$(FLOW_HOME) GDE_CORNER=$$$$corner GDE_STAGE=6_final GDE_DFE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) \
	    $(if $(filter revC revD revD1 compact revD2 revD3,$(1)),GDE_VIEWS_SPEF=$(HANDOFF_SIGNOFF_$(1))/gde_top/parasitics/$$$$corner.spef) \
	    $(PNR_RUN) $(ROOT)/flow/write_views.tcl > views_$$$$corner.log 2>&1) || \
	  { tail -20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_top_views,$(revision))))

# ============================================================================
# Folders
# ============================================================================

# $(call handoff_level,revision,level)
# The folder is filled under a temporary name and renamed once complete. The
# revision B and C mode SDCs source the base SDC from the folder above, so their
# copies are pointed at the one beside them.
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1) : handoff-$(1)-$(2)
handoff-$(1)-$(2): $(if $(filter gde_top,$(2)),$(HANDOFF_WORK)/$(1)/gde_top/gde_top.lef)
	$(call handoff_need,$(HANDOFF_SIGNOFF_$(1))/$(2)/report.json)
	cmp -s $(HANDOFF_SIGNOFF_$(1))/$(2)/layout/final.def $(HANDOFF_BUILD_$(1))/$(2)/$(2)_final.def || \
	  { echo "handoff: $(HANDOFF_SIGNOFF_$(1))/$(2) is not a run of $(HANDOFF_BUILD_$(1))/$(2)/$(2)_final.def"; exit 1; }
	rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF)/$(1)/$(2).part
	mkdir -p $(HANDOFF)/$(1)/$(2).part
	cd $(HANDOFF)/$(1)/$(2).part && \
	cp $(HANDOFF_BUILD_$(1))/$(2)/results/asap7/$(2)/base/6_final.gds $(2).gds && \
	cp $(call handoff_views,$(1),$(2))/$(2).lef . && \
	for view in $(HANDOFF_VIEWS); do \
	  cp $(call handoff_views,$(1),$(2))/$(2)_$$$$view.lib . || exit 1; \
	done && \
	cp $(HANDOFF_BUILD_$(1))/$(2)/$(2)_final.v $(2).v && \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF_$(1))/$(2)/parasitics/$$$$corner.spef $(2)_$$$$corner.spef || exit 1; \
	done && \
	cp $(ROOT)/constraints/$(2).sdc . && \
	for mode in $(HANDOFF_MODES); do \
	  sed -e 's|\[info script\]\] \.\. |[info script]] |' $(ROOT)/$(HANDOFF_SDC_$(1))/$(2)_$$$$mode.sdc > $(2)_$$$$mode.sdc && \
	  grep -qF '[file dirname [info script]] $(2).sdc]' $(2)_$$$$mode.sdc && \
	  grep -q '^set dfe_period ' $(2)_$$$$mode.sdc || { echo "handoff: bad $(2)_$$$$mode.sdc"; exit 1; }; \
	done && \
	grep -q '^set dfe_period $(HANDOFF_PERIOD_$(1))$$$$' $(2)_func.sdc && \
	sha256sum * > manifest.txt
	mv $(HANDOFF)/$(1)/$(2).part $(HANDOFF)/$(1)/$(2)
	ls -l $(HANDOFF)/$(1)/$(2)
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),$(eval $(call handoff_level,$(revision),$(level)))))
