# ----------------------------------------------------------------------------
# core.mk: core lint and control-path unit tests
# ----------------------------------------------------------------------------

# Source lists are needed here in prerequisites, before sources.mk is read
include mk/sources.mk

CORE_BUILD := $(BUILD)/core
CORE_LINT  := verilator --lint-only -Wall -Wno-MULTITOP --timing rtl/lint.vlt --top-module vcc_core

.PHONY: core-lint core-test core-synth

# Under Verilator the FPGA wrappers take DP16KD from rtl/wrap/fpga/dp16kd_model.sv
core-lint:
	$(CORE_LINT) $(RTL_PKG) $(RTL_WRAP_ASIC) $(RTL_CORE)
	$(CORE_LINT) $(RTL_PKG) $(RTL_WRAP_FPGA) $(RTL_CORE)

# ============================================================================
# Unit tests
# ============================================================================

# The testbenches replace the lanes, gather and node store with scripted
# stubs, whose word offers and grants only tb_trace turns on. Each runs once
# with the ASIC clock models and once with the FPGA divider and gate, where
# the half-rate domain is an enable.
CORE_TB_RTL     := $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv \
                   $(sort $(wildcard rtl/core/ctrl/*.sv rtl/core/trace/*.sv)) rtl/core/vcc_core.sv
CORE_TB_STUBS   := tb/core/lane_stub.sv tb/core/memory_stubs.sv
CORE_TB_HEADERS := tb/core/core_requests.svh
CORE_TB_CLOCKS   = rtl/wrap/$(1)/vcc_clock_div.sv rtl/wrap/$(1)/vcc_clock_gate.sv
CORE_TB_BUILD    = verilator --binary --timing -j 4 -Itb/core --top-module $(2) -o $(2) \
                   -Mdir $(CORE_BUILD)/$(1)/$(2) $(call CORE_TB_CLOCKS,$(1)) $(CORE_TB_RTL) \
                   $(CORE_TB_STUBS) tb/core/$(2).sv

# The trace bench runs with each of these seeds on both wrapper sets
CORE_TRACE_SEEDS := 1 2 3 4 5
CORE_TB_RUNS     := $(foreach side,asic fpga,$(side)/tb_core \
                      $(foreach seed,$(CORE_TRACE_SEEDS),$(side)/tb_trace/$(seed)))

$(CORE_BUILD)/%/tb_core/tb_core: $(CORE_TB_RTL) $(CORE_TB_STUBS) $(CORE_TB_HEADERS) \
    tb/core/tb_core.sv $(call CORE_TB_CLOCKS,%)
	@mkdir -p $(@D)
	$(call CORE_TB_BUILD,$*,tb_core)

$(CORE_BUILD)/%/tb_trace/tb_trace: $(CORE_TB_RTL) $(CORE_TB_STUBS) $(CORE_TB_HEADERS) \
    tb/core/tb_trace.sv $(call CORE_TB_CLOCKS,%)
	@mkdir -p $(@D)
	$(call CORE_TB_BUILD,$*,tb_trace)

# A run name is side/bench or side/bench/seed, and its log is named after it.
# The runs are independent, so they go side by side.
CORE_TEST_JOBS ?= 4

core-test: $(foreach side,asic fpga,$(CORE_BUILD)/$(side)/tb_core/tb_core \
                                     $(CORE_BUILD)/$(side)/tb_trace/tb_trace)
	@rm -f $(CORE_BUILD)/*-tb_*.log $(CORE_BUILD)/*-tb_*.log.exit
	@printf '%s\n' $(CORE_TB_RUNS) | xargs -P $(CORE_TEST_JOBS) -I RUN sh -c ' \
	  run=RUN; side=$${run%%/*}; rest=$${run#*/}; bench=$${rest%%/*}; seed=$${rest#$$bench}; seed=$${seed#/}; \
	  log=$(CORE_BUILD)/$$(echo $$run | tr / -).log; \
	  $(CORE_BUILD)/$$side/$$bench/$$bench $${seed:++verilator+seed+$$seed} > $$log 2>&1; \
	  echo $$? > $$log.exit'
	@result=0; logs=; \
	for run in $(CORE_TB_RUNS); do \
	  log=$(CORE_BUILD)/$$(echo $$run | tr / -).log; logs="$$logs $$log"; \
	  [ "$$(cat $$log.exit 2>/dev/null)" = 0 ] || result=1; \
	  grep -E '^(PASS|FAIL) |^  ' $$log | sed "s|^|$$run: |"; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -1 | sed "s|^|$$run: |"; \
	done; \
	awk -v runs=$(words $(CORE_TB_RUNS)) '/^[0-9]+ passed, [0-9]+ failed/ { p += $$1; f += $$3; n++ } \
	     END { if (n != runs) f += runs - n; printf "%d passed, %d failed\n", p, f; exit f != 0 }' \
	    $$logs && exit $$result

# A capture of 2^24 records and more, outside CI for its run time of about a
# minute
.PHONY: core-trace-wrap
core-trace-wrap: $(CORE_BUILD)/asic/tb_trace/tb_trace
	$< +wrap | tee $(CORE_BUILD)/asic-tb_trace-wrap.log | grep -E '^(PASS|FAIL) |^  |passed'
	grep -qE '^1 passed, 0 failed' $(CORE_BUILD)/asic-tb_trace-wrap.log

# ============================================================================
# Synthesis
# ============================================================================

# The hierarchy is kept, so that the report gives every unit its own count
core-synth: $(DP16KD_DECL)
	@mkdir -p $(CORE_BUILD)/synth
	yosys -q -l $(CORE_BUILD)/synth/synth.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang --top vcc_core --best-effort-hierarchy $(ECP5_CELLS)/cells_bb.v $< \
	    $(RTL_PKG) $(RTL_WRAP_FPGA) $(RTL_CORE); \
	  synth_ecp5 -top vcc_core -nowidelut -noflatten; \
	  tee -q -o $(CORE_BUILD)/synth/stat.txt stat"
