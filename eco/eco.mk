# ----------------------------------------------------------------------------
# eco.mk : revision B timing ECO rounds, views, proofs and sign-off
# ----------------------------------------------------------------------------

REVB        = $(OUT)/revb
ECO_SIGNOFF = $(OUT)/signoff
ECO_SCRIPTS = eco/eco.tcl flow/libraries.tcl

# rounds of each level, in order
ECO_ROUNDS_gde_slice ?= round1
ECO_ROUNDS_gde_cal   ?= round1
ECO_ROUNDS_gde_top   ?= round1

# The level's layout scripts, run in its revision B folder, which stands in
# for the level's build folder: views, clock checks and the top's libraries
# are then read from revision B.
in_revb   = $(subst $(OUT)/,$(REVB)/,$(call in_level,$(1))) GDE_OUT=$(REVB)
orfs_revb = $(subst $(OUT)/,$(REVB)/,$(call orfs,$(1))) GDE_OUT=$(REVB)

.PHONY: eco check-vt-b FORCE
eco: $(foreach level,$(LEVELS),eco-$(level))

# ============================================================================
# Rounds
# ============================================================================

# A round is redone when the content of its inputs changes, not their dates:
# its checksum file is rewritten only when a sum differs.
# $(call eco_round,level,round,previous database,previous SS SPEF,previous FF SPEF)
define eco_round
$(REVB)/$(1)/$(2).sum: $(3) $(4) $(5) eco/$(2).tcl $(ECO_SCRIPTS) constraints/revb/$(1)_func.sdc \
    constraints/$(1).sdc flow/$(1)/config.mk $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVB)/$(part)/$(part)_slow.lib $(REVB)/$(part)/$(part)_fast.lib)) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@echo '$$(DONT_USE)' | md5sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REVB)/$(1)/$(2).odb: $(REVB)/$(1)/$(2).sum
	rm -f $(REVB)/$(1)/$(2)_slack.txt
	$$(call in_revb,$(1)) GDE_ECO_ROUND=$(2) GDE_DONT_USE='$(DONT_USE)' GDE_ECO_FROM=$(3) GDE_ECO_SPEF_SS=$(4) GDE_ECO_SPEF_FF=$(5) \
	  $(PNR_RUN) $(ROOT)/eco/$(2).tcl > $(REVB)/$(1)/$(2).log 2>&1 || (tail -20 $(REVB)/$(1)/$(2).log; exit 1)
	cat $(REVB)/$(1)/$(2)_slack.txt
	head -2 $(REVB)/$(1)/$(2)_cells.txt
endef

# Each level starts from revision A's final database and the sign-off
# command's parasitics of it.
define eco_level
$(eval $(call eco_round,$(1),$(firstword $(ECO_ROUNDS_$(1))),$(call results,$(1))/6_final.odb,$(ECO_SIGNOFF)/$(1)/parasitics/SS.spef,$(ECO_SIGNOFF)/$(1)/parasitics/FF.spef))
$(foreach index,$(wordlist 2,$(words $(ECO_ROUNDS_$(1))),1 2 3 4 5 6 7 8 9),$(eval $(call eco_round,$(1),$(word $(index),$(ECO_ROUNDS_$(1))),$(REVB)/$(1)/$(word $(shell expr $(index) - 1),$(ECO_ROUNDS_$(1))).odb,$(REVB)/$(1)/$(word $(shell expr $(index) - 1),$(ECO_ROUNDS_$(1))).spef,$(REVB)/$(1)/$(word $(shell expr $(index) - 1),$(ECO_ROUNDS_$(1))).spef)))

.PHONY: eco-$(1)
eco-$(1): $(REVB)/$(1)/$(1)_final.def

# The last round becomes the level's final layout: database, DEF and netlist
# in the flow's places, the GDS by the flow's merge, then the clock window
# and the threshold mix.
$(REVB)/$(1)/$(1)_final.def: $(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).odb $(if $(filter gde_top,$(1)),$(foreach part,$(PARTITIONS),$(REVB)/$(part)/$(part)_final.def $(REVB)/$(part)/$(part).lef))
	mkdir -p $(subst $(OUT)/,$(REVB)/,$(call results,$(1))) $(REVB)/$(1)/logs/asap7/$(1)/base $(REVB)/$(1)/reports/asap7/$(1)/base
	cd $(REVB)/$(1) && for kind in odb def v; do \
	  cp $(lastword $(ECO_ROUNDS_$(1))).$$$$kind $(subst $(OUT)/,$(REVB)/,$(call results,$(1)))/6_final.$$$$kind || exit 1; \
	done
	cp $(call results,$(1))/6_final.sdc $(subst $(OUT)/,$(REVB)/,$(call results,$(1)))/6_final.sdc
	$$(call orfs_revb,$(1)) do-gds > $(REVB)/$(1)/gds.log 2>&1 || (tail -20 $(REVB)/$(1)/gds.log; exit 1)
	$$(call in_revb,$(1)) GDE_STAGE=6_final $(PNR_RUN) $(ROOT)/flow/check_clock.tcl > $(REVB)/$(1)/clock_6_final.log 2>&1 || \
	  { tail -12 $(REVB)/$(1)/clock_6_final.log; exit 1; }
	cat $(REVB)/$(1)/clock_6_final.txt
	$(PYTHON) scripts/check_vt.py --bar 28 $(1)=$(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).v
	cp $(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).v $(REVB)/$(1)/$(1)_final.v
	cp $(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).def $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# SLVT share of every level and of the whole, against the revision's cap
check-vt-b:
	$(PYTHON) scripts/check_vt.py --bar 28 $(foreach level,$(LEVELS),$(level)=$(REVB)/$(level)/$(level)_final.v)

# ============================================================================
# Partition views
# ============================================================================

# LEF and timing views of an ECO'd partition, one corner a session
define eco_views
.PHONY: views-b-$(1)
views-b-$(1): $(REVB)/$(1)/$(1).lef
$(REVB)/$(1)/$(1).lef $(REVB)/$(1)/$(1)_slow.lib $(REVB)/$(1)/$(1)_fast.lib &: $(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).odb flow/write_views.tcl
	mkdir -p $(subst $(OUT)/,$(REVB)/,$(call results,$(1)))
	cp $(REVB)/$(1)/$(lastword $(ECO_ROUNDS_$(1))).odb $(subst $(OUT)/,$(REVB)/,$(call results,$(1)))/6_final.odb
	for corner in FF TT SS; do \
	  ($$(call in_revb,$(1)) GDE_CORNER=$$$$corner GDE_STAGE=6_final GDE_DFE_PERIOD_PS=893 \
	    $(PNR_RUN) $(ROOT)/flow/write_views.tcl > $(REVB)/$(1)/views_$$$$corner.log 2>&1) || \
	    { tail -20 $(REVB)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,$(PARTITIONS),$(eval $(call eco_views,$(level))))

# ============================================================================
# Equivalence
# ============================================================================

# Every round's netlist against revision A's of the same level, with scan
# held off and the registers paired by name. The partitions stand at the
# top as boxes, by their revision B views. The checker refuses links in its
# path, so each proof runs in its real folder.
ECO_JOB = $(dir $(EQUIV_JOB))$(subst gde_slice,eco,$(notdir $(EQUIV_JOB)))
ECO_LIBS_gde_top = $(foreach part,$(PARTITIONS),$(REVB)/$(part)/$(part)_slow.lib)
ECO_CLOCKS_gde_top = 'dfe_clk', 'apb_clk'
ECO_CONTROL_gde_top = control_rule: off

define eco_equiv
.PHONY: equiv-b-$(1)
equiv-b-$(1): eco-$(1)
	for round in $(ECO_ROUNDS_$(1)); do \
	  dir=$(REVB)/equiv/$(1)/$$$$round; \
	  rm -rf $$$$dir && mkdir -p $$$$dir/in && \
	  cp $(OUT)/$(1)/$(1)_final.v $$$$dir/in/golden.v && \
	  cp $(REVB)/$(1)/$$$$round.v $$$$dir/in/revised.v && \
	  sed -e "s|@TOP@|$(1)|" \
	      -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(patsubst %,'%',$$(SYNTH_LIBS) $$(ECO_LIBS_$(1))))|" \
	      -e "s|@CLOCKS@|$(or $(ECO_CLOCKS_$(1)),'dfe_clk')|" \
	      -e "s|@CONTROL@|$(ECO_CONTROL_$(1))|" $$(ECO_JOB) > $$$$dir/job.yaml && \
	  (cd $$$$(realpath $$$$dir) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1) || \
	    { tail -30 $$$$dir/equiv.log; exit 1; }; \
	  echo "$(1) $$$$round: $$$$(grep -o 'Verdict: [A-Z]*' $$$$dir/equiv.log)"; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call eco_equiv,$(level))))

# ============================================================================
# Sign-off
# ============================================================================

define eco_signoff
.PHONY: signoff-b-$(1)
signoff-b-$(1):
	signoff run signoff/revb/$(1).toml -D build=$(OUT) -j $(SIGNOFF_THREADS) --out $(OUT)/signoff/revb/$(1) \
	  $(SIGNOFF_ARGS) 2>&1 | tee $(REVB)/signoff_$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call eco_signoff,$(level))))

# ============================================================================
# Flat timing
# ============================================================================

# The flat check of the Makefile on revision B's netlists and the parasitics
# of its sign-off runs, which it finds under the revision's folder. Its
# at_893 column is the one that counts here.
.PHONY: flat-b
flat-b:
	ln -sfn $(OUT)/signoff/revb $(REVB)/signoff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing BUILD=$(REVB)
