# ----------------------------------------------------------------------------
# ci.mk: the regression that CI runs
# ----------------------------------------------------------------------------

# Longest first, so that the planted faults and synthesis start at once. A
# target written TARGET:BUILD waits for BUILD, which runs once beside the
# others, because several targets share the top-level testbench binary.
CI_TARGETS  ?= mutants fpga-pack core-test tb:tb-build host-test:tb-build rate-smoke \
               tb-lockstep:tb-lockstep-build tb-link-sweep:tb-lockstep-build model-test gather-test \
               fpga-tb tb-serve:tb-build host-rate-short:tb-build host-selftest:tb-build lane-test \
               secded-equiv timing-probes memtest-tb host-tools-test host-unit interface-cases core-lint \
               fpga-lint tb-fourstate tb-sdram tb-bridge-chip handoff-tables ooc-timing-test
CI_PARALLEL ?= 8

.PHONY: test lint
lint: core-lint fpga-lint

# The model library is built first, because several targets link it
test:
	$(MAKE) model-lib
	CHECK_JOBS=2 python3 tools/run_checks.py --parallel $(CI_PARALLEL) --logs $(BUILD)/ci $(CI_TARGETS)
