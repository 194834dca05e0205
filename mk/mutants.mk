# ----------------------------------------------------------------------------
# mutants.mk: planted faults that the checks must catch
# ----------------------------------------------------------------------------

MUTANT_PARALLEL ?= 6

.PHONY: mutants
mutants:
	python3 tools/mutate.py run --parallel $(MUTANT_PARALLEL)

# The top-level CI suite on its first seed only, the check of a planted fault
# in the shell that no unit bench reaches
.PHONY: tb-first
tb-first: tb-build
	python3 tb/top/run_cases.py --binary $(TB_TOP_BIN) --jobs $(TB_JOBS) --seed $(firstword $(TB_CI_SEEDS)) \
	  --suite ci --timeout 600

# The shell block's cases on the first seed, the check of a planted fault in
# the phase trim or the shell registers
TB_SHELL_CASES := shell_registers sweep_button sweep_edges memtest_patterns memtest_resets

.PHONY: tb-shell
tb-shell: tb-build
	@for name in $(TB_SHELL_CASES); do \
	  $(TB_TOP_BIN) --case $$name --seed $(firstword $(TB_CI_SEEDS)) > $(TB_BUILD)/shell-$$name.log 2>&1 \
	    && grep -q "^PASS $$name " $(TB_BUILD)/shell-$$name.log \
	    || { tail -3 $(TB_BUILD)/shell-$$name.log; echo "FAIL $$name"; exit 1; }; \
	done; echo "$(words $(TB_SHELL_CASES)) shell cases passed"
