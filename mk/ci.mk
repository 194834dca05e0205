# ----------------------------------------------------------------------------
# ci.mk: the regression that CI runs
# ----------------------------------------------------------------------------

CI_TARGETS ?= lint model-test

.PHONY: test
test:
	python3 tools/run_checks.py --logs $(BUILD)/ci $(CI_TARGETS)
