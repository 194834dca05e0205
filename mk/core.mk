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

# The testbench replaces the lanes, gather and node store with scripted
# stubs. It runs once with the ASIC clock models and once with the FPGA
# divider and gate, where the half-rate domain is an enable.
CORE_TB_RTL     := $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv \
                   $(sort $(wildcard rtl/core/ctrl/*.sv rtl/core/trace/*.sv)) rtl/core/vcc_core.sv
CORE_TB_SOURCES := tb/core/lane_stub.sv tb/core/memory_stubs.sv tb/core/tb_core.sv
CORE_TB_CLOCKS   = rtl/wrap/$(1)/vcc_clock_div.sv rtl/wrap/$(1)/vcc_clock_gate.sv
CORE_TB_BUILD    = verilator --binary --timing -j 1 --top-module tb_core -o tb_core \
                   -Mdir $(CORE_BUILD)/$(1) $(call CORE_TB_CLOCKS,$(1)) $(CORE_TB_RTL) $(CORE_TB_SOURCES)

$(CORE_BUILD)/asic/tb_core: $(CORE_TB_RTL) $(CORE_TB_SOURCES) $(call CORE_TB_CLOCKS,asic)
	@mkdir -p $(@D)
	$(call CORE_TB_BUILD,asic)

$(CORE_BUILD)/fpga/tb_core: $(CORE_TB_RTL) $(CORE_TB_SOURCES) $(call CORE_TB_CLOCKS,fpga)
	@mkdir -p $(@D)
	$(call CORE_TB_BUILD,fpga)

core-test: $(CORE_BUILD)/asic/tb_core $(CORE_BUILD)/fpga/tb_core
	@result=0; \
	for side in asic fpga; do \
	  $(CORE_BUILD)/$$side/tb_core > $(CORE_BUILD)/$$side.log 2>&1 || result=1; \
	  grep -E '^(PASS|FAIL) |^  ' $(CORE_BUILD)/$$side.log | sed "s/^/$$side: /"; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed' $(CORE_BUILD)/$$side.log | tail -1 | sed "s/^/$$side: /"; \
	done; \
	awk '/^[0-9]+ passed, [0-9]+ failed/ { p += $$1; f += $$3; n++ } \
	     END { if (n != 2) f += 2 - n; printf "%d passed, %d failed\n", p, f; exit f != 0 }' \
	    $(CORE_BUILD)/asic.log $(CORE_BUILD)/fpga.log && exit $$result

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
