# ----------------------------------------------------------------------------
# mutants.mk: planted faults that the checks must catch
# ----------------------------------------------------------------------------

MUTANT_PARALLEL ?= 4

.PHONY: mutants
mutants:
	python3 tools/mutate.py run --parallel $(MUTANT_PARALLEL)

# The top-level CI suite on its first seed only, the check of a planted fault
# in the shell that no unit bench reaches
.PHONY: tb-first
tb-first: tb-build
	python3 tb/top/run_cases.py --binary $(TB_TOP_BIN) --jobs $(TB_JOBS) --seed $(firstword $(TB_CI_SEEDS)) \
	  --suite ci --timeout 600
