# ----------------------------------------------------------------------------
# core.mk: core lint and control-path unit tests
# ----------------------------------------------------------------------------

CORE_BUILD := $(BUILD)/core
CORE_LINT  := verilator --lint-only -Wall -Wno-MULTITOP --timing rtl/lint.vlt --top-module vcc_core

.PHONY: core-lint core-test

core-lint:
	$(CORE_LINT) $(RTL_PKG) $(RTL_WRAP_ASIC) $(RTL_CORE)
	$(CORE_LINT) $(RTL_PKG) $(RTL_WRAP_FPGA) $(RTL_CORE)
