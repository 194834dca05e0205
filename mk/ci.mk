# ----------------------------------------------------------------------------
# ci.mk: the regression that CI runs
# ----------------------------------------------------------------------------

CI_TARGETS ?= core-lint fpga-lint handoff-tables interface-cases model-test lane-test gather-test core-test fpga-tb tb-sdram tb tb-lockstep tb-fourstate rate-smoke fpga-pack timing-probes mutants
CI_PARALLEL ?= 6

.PHONY: test lint
lint: core-lint fpga-lint

# The model library is built first, because several targets link it
test:
	$(MAKE) model-lib
	CHECK_JOBS=2 python3 tools/run_checks.py --parallel $(CI_PARALLEL) --logs $(BUILD)/ci $(CI_TARGETS)
