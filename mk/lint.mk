# ----------------------------------------------------------------------------
# lint.mk: Verilator lint of the core with both wrapper sets
# ----------------------------------------------------------------------------

LINT_FLAGS := --lint-only -Wall -Wno-MULTITOP --timing

.PHONY: lint lint-asic lint-fpga
lint: lint-asic lint-fpga

lint-asic:
	verilator $(LINT_FLAGS) rtl/lint.vlt --top-module vcc_core $(RTL_PKG) $(RTL_WRAP_ASIC) $(RTL_CORE)

lint-fpga:
	verilator $(LINT_FLAGS) rtl/lint.vlt --top-module vcc_core $(RTL_PKG) $(RTL_WRAP_FPGA) $(RTL_CORE)
