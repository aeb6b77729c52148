# ----------------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence commands
# ----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(call synth_run,level,out_dir): the variables that tools/synth.tcl reads
# come from the environment of the recipe.
synth_run = $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1

# reference netlist of the RTL for the equivalence check
# $(call synth_reference,top,rtl_files,out_file,removed_ports,blackboxes)
synth_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach port,$(4),--remove-port $(port)) $(foreach box,$(5),--blackbox $(box)) \
  --findings $(3).found -o $(3) $(2)

# ============================================================================
# Place and route
# ============================================================================

# The stock flow's steps run on the layout tool, which takes OpenROAD's
# commands and scripts.
PNR_EXE  = $(LAYPNR)
PNR_RUN  = $(LAYPNR) -no_init -exit -threads $(THREADS)

# A check stops at any message that tells of a dropped constraint or a
# guess, and ends by the checks that it names.
PNR_CHECK = $(LAYPNR) --no-guess -no_init -exit -threads $(THREADS)

# Judgement of a global route from the tool's log and the stage reports
# $(call grt_check,log,report_stem[,period in ps])
GRT_CHECK = tools/check_grt.py
grt_check = $(PYTHON) $(GRT_CHECK) --log $(1) --report $(2)_SS.txt --report $(2)_FF.txt $(if $(3),--period $(3))

# The detailed router's last count of violations must be 0.
# $(call route_check,log)
route_check = grep "Number of violations" $(1) | tail -1 | grep -q "= 0\.$$" || \
  { echo "detailed route left violations: $$(grep 'Number of violations' $(1) | tail -1)"; exit 1; }

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the job's real folder with the inputs one folder below.
EQUIV_RUN = $(EQCHECK) --config

# Job of a level's proof against its RTL. The ECO proofs take their job's
# name from the slice's.
equiv_job = tools/eqcheck_$(1).yaml
EQUIV_JOB = $(call equiv_job,gde_slice)
