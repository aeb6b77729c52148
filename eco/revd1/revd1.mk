# ----------------------------------------------------------------------------
# revd1.mk : revision D1 sources, synthesis and bench
# ----------------------------------------------------------------------------

REVD1_SRC       = $(OUT)/revd1/src
REVD1_SYNTH     = $(OUT)/revd1/gde_top/synth
REVD1_BENCH     = $(OUT)/revd1/bench
REVD1_DESIGN    = designs/gde_top_revd1.json
REVD1_RTL_PATCH = eco/revd1/rtl.patch
REVD1_TB_PATCH  = eco/revd1/tb.patch

# A withdrawal that wins over the fd commit in the cycle of its issue
REVD1_BAD_PATCH = eco/revd1/bad_withdrawal_wins.patch

.PHONY: revd1-sources revd1-sources-bad synth-revd1 bench-revd1 bench-revd1-bad

# ============================================================================
# Sources
# ============================================================================

# files that a patch changes, by their paths in the project
patched_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(1))
bench_files   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)

REVD1_CHANGED = $(call patched_files,$(REVD1_RTL_PATCH)) $(call patched_files,$(REVD1_TB_PATCH))
REVD1_COPIED  = $(call design_files,gde_top) $(call bench_files,gde_top)

# a project file, or its patched copy
revd1_file = $(if $(filter $(1),$(REVD1_CHANGED)),$(REVD1_SRC)/$(1),$(ROOT)/$(1))

REVD1_RTL = $(foreach file,$(call design_rtl,gde_top),$(call revd1_file,$(file)))
REVD1_TB  = $(foreach file,$(call bench_files,gde_top),$(call revd1_file,$(file)))

# Each patch must apply with its context exact. A hunk may move, since the
# bench gains runs elsewhere in the file.
revd1-sources: $(OUT)/revd1/sources.txt

$(OUT)/revd1/sources.txt: $(REVD1_RTL_PATCH) $(REVD1_TB_PATCH) $(REVD1_COPIED)
	rm -rf $(REVD1_SRC) $@ && mkdir -p $(REVD1_SRC)
	cp --parents $(REVD1_COPIED) $(REVD1_SRC)
	for patch in $(REVD1_RTL_PATCH) $(REVD1_TB_PATCH); do \
	  patch -d $(REVD1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $@.tmp 2>&1 || { cat $@.tmp; echo "revd1-sources: $$patch does not apply"; exit 1; }; \
	  cat $@.tmp >> $@.log; \
	done
	rm -f $@.tmp && mv $@.log $@
	cat $@

# The sources must fail where a patch meets changed text, here the RTL patch
# given a second time as the bench's.
revd1-sources-bad:
	@output=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) revd1-sources \
	  BUILD=$(OUT)/revd1/bad REVD1_TB_PATCH=$(REVD1_RTL_PATCH) 2>&1); status=$$?; echo "$$output" | tail -4; \
	  test $$status -ne 0 && grep -q "revd1-sources: $(REVD1_RTL_PATCH) does not apply" <<< "$$output"

# ============================================================================
# Synthesis
# ============================================================================

# The patched top, synthesized as synth-gde_top does
synth-revd1: $(REVD1_SYNTH)/gde_top.v

# A new bench patch leaves the netlist as it is.
$(REVD1_SYNTH)/gde_top.v: $(REVD1_RTL_PATCH) designs/gde_top.json constraints/gde_top.sdc tools/synth.tcl \
    $(call design_rtl,gde_top) | $(OUT)/revd1/sources.txt
	@mkdir -p $(@D)
	GDE_SYNTH_TOP=gde_top GDE_SYNTH_OUT=$(@D) GDE_SYNTH_THREADS=$(THREADS) \
	GDE_SYNTH_RTL='$(REVD1_RTL)' \
	GDE_SYNTH_BOXES='$(gde_top_BOXES)' GDE_SYNTH_RESETS='$(gde_top_RESETS)' \
	GDE_SYNTH_LIBS='$(SYNTH_LIBS)' GDE_SYNTH_LEFS='$(SYNTH_LEFS)' \
	GDE_SYNTH_SDC=$(ROOT)/constraints/gde_top.sdc GDE_DFE_PERIOD_PS=893 \
	$(call synth_run,gde_top,$(@D))
	$(PYTHON) scripts/check_size.py $@ gde_top | tee $(@D)/size.txt

# ============================================================================
# Bench
# ============================================================================

# The bench is built as the sign-off command builds it, in Verilator, with
# the models of the macros and of the clock gate cell.
REVD1_MODELS = $(addprefix $(ROOT)/rtl/models/,fakeram7_256x32.sv fakeregfile_128x64.sv fakeram_32x46.sv ICGx1_ASAP7_75t_L.sv)

# $(call revd1_build,folder,files)
revd1_build = rm -rf $(1) && mkdir -p $(1) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module gde_tb -o bench --Mdir $(1)/obj --build-jobs $(THREADS) $(2) > $(1)/build.log 2>&1 || \
  { grep -m5 '%Error' $(1)/build.log; echo "bench of $(1) does not build"; exit 1; }

revd1_runs = $(PYTHON) eco/revd1/run_bench.py --design $(REVD1_DESIGN) --program $(1)/obj/bench --folder $(1) \
  --jobs $(THREADS)

# the patched bench on the patched RTL, every run of D1's design file
bench-revd1: $(OUT)/revd1/sources.txt $(REVD1_DESIGN)
	$(call revd1_build,$(REVD1_BENCH)/revd1,$(REVD1_MODELS) $(REVD1_RTL) $(REVD1_TB))
	$(call revd1_runs,$(REVD1_BENCH)/revd1)

# The patched bench must fail on the frozen RTL, which keeps the old ID and
# ignores a withdrawal, and on a top whose withdrawal wins over the issue.
bench-revd1-bad: $(OUT)/revd1/sources.txt $(REVD1_DESIGN) $(REVD1_BAD_PATCH)
	$(call revd1_build,$(REVD1_BENCH)/frozen,$(REVD1_MODELS) $(addprefix $(ROOT)/,$(call design_rtl,gde_top)) $(REVD1_TB))
	$(call revd1_runs,$(REVD1_BENCH)/frozen) --fail test=registers "ID after reset: read 0x47440001" \
	  --fail test=registers "COMMIT after the withdrawal of a queued arm" \
	  --fail test=registers "after a withdrawal at distance" \
	  --fail test=random,seed=2 "ID after reset: read 0x47440001"
	rm -rf $(OUT)/revd1/wins && cp -r $(REVD1_SRC) $(OUT)/revd1/wins
	patch -d $(OUT)/revd1/wins -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(REVD1_BAD_PATCH)
	$(call revd1_build,$(REVD1_BENCH)/wins,$(REVD1_MODELS) $(subst $(REVD1_SRC)/,$(OUT)/revd1/wins/,$(REVD1_RTL)) $(REVD1_TB))
	$(call revd1_runs,$(REVD1_BENCH)/wins) --fail test=registers "after a withdrawal at distance"
