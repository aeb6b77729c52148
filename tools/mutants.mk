# ----------------------------------------------------------------------------
# mutants.mk : equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------
# Read after the Makefile, which gives OUT, THREADS and SYNTH_LIBS:
#   make -f Makefile -f tools/mutants.mk mutant-proofs BUILD=DIR

MUTANT_TOOLS  = $(ROOT)/tools/mutant_tools.sh
MUTANT_OUT    = $(OUT)/mutants
MUTANT_TABLE  = tests/mutants/mutants.txt
MUTANT_ROWS   = $(shell awk '!/^\#/ && NF {print $$1 "@" $$2}' $(MUTANT_TABLE))

.PHONY: mutant-proofs $(addprefix mutant-,$(MUTANT_ROWS))

# Every row runs, and the target fails at the end if any result is not the
# one that the table expects.
mutant-proofs:
	@mkdir -p $(MUTANT_OUT)
	failed=""; \
	for row in $(MUTANT_ROWS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tools/mutants.mk mutant-$$row || failed="$$failed $$row"; \
	done; \
	for row in $(MUTANT_ROWS); do \
	  name=$${row%@*}; level=$${row#*@}; cat $(MUTANT_OUT)/$${name}_$${level##*/}/result.txt; \
	done > $(MUTANT_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: unexpected result:$$failed"; exit 1; fi

$(addprefix mutant-,$(MUTANT_ROWS)): mutant-%:
	MUTANT_TOOLS=$(MUTANT_TOOLS) MUTANT_LIBS='$(SYNTH_LIBS)' THREADS=$(THREADS) \
	  tests/mutants/prove.sh $(word 1,$(subst @, ,$*)) $(word 2,$(subst @, ,$*)) $(MUTANT_OUT)
