# ----------------------------------------------------------------------------
# mutants.mk: planted faults that the checks must catch
# ----------------------------------------------------------------------------

MUTANT_PARALLEL ?= 4

.PHONY: mutants
mutants:
	python3 tools/mutate.py run --parallel $(MUTANT_PARALLEL)
