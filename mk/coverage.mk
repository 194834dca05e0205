# ----------------------------------------------------------------------------
# coverage.mk: line coverage of the RTL by the top-level testbench
# ----------------------------------------------------------------------------

# The testbench lists come from tb.mk, which is read after this file
.SECONDEXPANSION:

COV_BUILD    := $(BUILD)/coverage
COV_BIN      := $(COV_BUILD)/top/Vtb_top
COV_DATA     := $(COV_BUILD)/cases
COV_MIN      ?= 90
COV_TIMEOUT  ?= 1800

.PHONY: tb-coverage

# ----------------------------------------------------------------------------
# Instrumented build
# ----------------------------------------------------------------------------

# Always the RTL, even where TB_DUT names a netlist
$(COV_BIN): $$(TB_DEPS) mk/coverage.mk
	@mkdir -p $(COV_BUILD)/top
	$(TB_VERILATOR) --coverage-line --trace-fst --top-module tb_top -Mdir $(COV_BUILD)/top -o Vtb_top \
	  -CFLAGS "$(TB_CFLAGS)" rtl/lint.vlt $(ECP5_SIM) \
	  $(RTL_PKG) $(RTL_WRAP_FPGA) $(TB_CORE) $(RTL_FPGA) tb/top/core_probe.sv tb/top/tb_top.sv \
	  $(CURDIR)/tb/top/tb_main.cpp $(CURDIR)/tb/top/harness.cpp $(CURDIR)/tb/top/host_driver.cpp \
	  $(CURDIR)/tb/top/scenario.cpp $(CURDIR)/tb/top/cases.cpp \
	  $(CURDIR)/tb/top/trace_cases.cpp $(CURDIR)/tb/top/trace_probe.cpp $(TB_MODELS_SRC) $(TB_MODEL_SRC) \
	  $(CURDIR)/tb/top/netlist_cases.cpp \
	  > $(COV_BUILD)/build.log 2>&1 || { tail -20 $(COV_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# CI suite, merge and report
# ----------------------------------------------------------------------------

# The report is written even when a case fails, and the failure is kept
tb-coverage: $(COV_BIN)
	rm -rf $(COV_DATA)
	@mkdir -p $(COV_DATA)
	@status=0; \
	TB_COVERAGE_DIR=$(abspath $(COV_DATA)) python3 tb/top/run_cases.py --binary $(COV_BIN) \
	  --jobs $(TB_JOBS) --seed $(TB_SEED) --suite ci --timeout $(COV_TIMEOUT) \
	  > $(COV_BUILD)/cases.log || status=1; \
	grep -E '^(PASS|FAIL|NOT BUILT) ' $(COV_BUILD)/cases.log; tail -2 $(COV_BUILD)/cases.log; \
	python3 tools/coverage_report.py --binary $(COV_BIN) --suite ci --data $(COV_DATA) \
	  --merged $(COV_BUILD)/merged --minimum $(COV_MIN) --report $(COV_BUILD)/report.txt \
	  --sources $(RTL_PKG) $(RTL_WRAP_FPGA) $(RTL_CORE) $(RTL_FPGA) || status=1; \
	exit $$status
