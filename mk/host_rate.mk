# ----------------------------------------------------------------------------
# host_rate.mk: streaming pose rate through the host library
# ----------------------------------------------------------------------------

HOST_RATE_BUILD := $(BUILD)/host/rate
HOST_RATE_POSES ?= 5000
HOST_RATE_SHORT ?= 200
HOST_RATE_JOBS  ?= 2

# host_tests.mk and tb.mk are read after this file, so their names are used
# in recipes only
HOST_RATE_ENV   = HOST_TEST_VTB=$(abspath $(TB_TOP_BIN)) HOST_TEST_WORK=$(abspath $(HOST_RATE_BUILD)/work)

.PHONY: host-rate host-rate-short host-rate-planted

# A window of 24 and a wrong result, planted in one run, must both fail
# before the release runs count
host-rate-planted: host-test-build tb-build
	@mkdir -p $(HOST_RATE_BUILD)/work
	! $(HOST_RATE_ENV) HOST_RATE_POSES=$(HOST_RATE_SHORT) HOST_RATE_WINDOW=24 HOST_RATE_PLANT_WRONG=1 \
	  $(HOST_TEST_BIN) --case rate_workloads --seed 1 > $(HOST_RATE_BUILD)/planted.log
	grep -q '^  failed: axis-aligned: pose 3 ' $(HOST_RATE_BUILD)/planted.log
	grep -q '^  failed: axis-aligned: steady rate .* below the bar' $(HOST_RATE_BUILD)/planted.log
	@echo "planted window of 24 and wrong result both caught"

define host_rate_run
	@mkdir -p $(HOST_RATE_BUILD)/work
	@status=0; $(HOST_RATE_ENV) HOST_RATE_POSES=$(1) python3 tb/top/run_cases.py --binary $(HOST_TEST_BIN) \
	  --suite rate --jobs $(HOST_RATE_JOBS) --seed 1 --timeout $(2) > $(HOST_RATE_BUILD)/$(3).log || status=1; \
	cat $(HOST_RATE_BUILD)/$(3).log; exit $$status
endef

# Release run, outside CI
host-rate: host-rate-planted
	$(call host_rate_run,$(HOST_RATE_POSES),3600,release)

host-rate-short: host-test-build tb-build
	$(call host_rate_run,$(HOST_RATE_SHORT),600,short)
