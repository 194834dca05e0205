# ----------------------------------------------------------------------------
# lane.mk: lane lint, unit testbench and out-of-context timing
# ----------------------------------------------------------------------------

LANE_BUILD := $(BUILD)/lane
LANE_RTL   := $(sort $(wildcard rtl/core/lane/*.sv))

.PHONY: lane-lint lane-test lane-ooc

lane-lint:
	verilator --lint-only -Wall rtl/lint.vlt --top-module vcc_lane \
	  $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv $(LANE_RTL)
