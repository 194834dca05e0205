# ----------------------------------------------------------------------------
# lane.mk: lane lint, unit testbench and out-of-context timing
# ----------------------------------------------------------------------------

LANE_BUILD := $(BUILD)/lane
LANE_RTL   := $(sort $(wildcard rtl/core/lane/*.sv))

.PHONY: lane-lint lane-test lane-fault lane-ooc

lane-lint:
	verilator --lint-only -Wall rtl/lint.vlt --top-module vcc_lane \
	  $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv $(LANE_RTL)

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------

# The model and source lists come from files read after this one.
.SECONDEXPANSION:

LANE_SEED      ?= 1
LANE_BOXES     ?= 3000
LANE_TB        := $(LANE_BUILD)/obj/Vvcc_lane
LANE_TB_DEPS   := tb/lane/tb_lane.vlt tb/lane/tb_lane.cpp $(LANE_RTL) $$(RTL_PKG) $$(MODEL_LIB) \
                  $$(MODEL_HEADERS)
LANE_VERILATOR  = verilator --cc --exe --build -j 2 -O2 -Wno-fatal --top-module vcc_lane \
                  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model"
LANE_TB_FILES   = tb/lane/tb_lane.vlt $(CURDIR)/tb/lane/tb_lane.cpp $(abspath $(MODEL_LIB))

$(LANE_TB): $(LANE_TB_DEPS)
	@mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) -Mdir $(LANE_BUILD)/obj \
	  $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv $(LANE_RTL) $(LANE_TB_FILES)

lane-test: $(LANE_TB)
	$(LANE_TB) --seed $(LANE_SEED) --boxes $(LANE_BOXES)

# Each planted fault must make the testbench fail
LANE_FAULTS := slice-step node-range base-clamp box-slot margin-cap margin-field

$(LANE_BUILD)/fault/%/Vvcc_lane: tb/lane/plant_fault.py $(LANE_TB_DEPS)
	python3 tb/lane/plant_fault.py $* rtl/core/lane $(LANE_BUILD)/fault/$*/rtl
	$(LANE_VERILATOR) -Mdir $(LANE_BUILD)/fault/$* \
	  $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv \
	  $(LANE_RTL:rtl/core/lane/%=$(LANE_BUILD)/fault/$*/rtl/%) $(LANE_TB_FILES)

lane-fault: $(LANE_FAULTS:%=$(LANE_BUILD)/fault/%/Vvcc_lane)
	@for fault in $(LANE_FAULTS); do \
	  if $(LANE_BUILD)/fault/$$fault/Vvcc_lane --seed $(LANE_SEED) --boxes 500 \
	       > $(LANE_BUILD)/fault/$$fault/test.log; then \
	    echo "planted fault $$fault not caught"; exit 1; \
	  fi; \
	  echo "planted fault $$fault caught: $$(tail -1 $(LANE_BUILD)/fault/$$fault/test.log)"; \
	done

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

LANE_OOC     := $(LANE_BUILD)/ooc
LANE_SEEDS   ?= 1
LANE_FPGA_RTL = rtl/pkg/vcc_pkg.sv rtl/wrap/fpga/vcc_sram_1r1w.sv rtl/wrap/fpga/vcc_ebr_array.sv \
                rtl/wrap/fpga/vcc_ebr_tile.sv $(LANE_RTL)

$(LANE_OOC)/vcc_lane.json: $(LANE_FPGA_RTL) mk/lane.mk $(DP16KD_DECL)
	@mkdir -p $(LANE_OOC)
	yosys -q -l $(LANE_OOC)/yosys.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang --top vcc_lane $(ECP5_CELLS)/cells_bb.v $(DP16KD_DECL) $(LANE_FPGA_RTL); \
	  synth_ecp5 -nowidelut -top vcc_lane -json $@.tmp; \
	  tee -q -o $(LANE_OOC)/stat.txt stat"
	mv $@.tmp $@

LANE_OOC_MHZ := 75

$(LANE_OOC)/seed%.log: $(LANE_OOC)/vcc_lane.json
	$(call ooc_route,--freq $(LANE_OOC_MHZ) --threads 2)

lane-ooc: $(LANE_OOC)/vcc_lane.json
	$(call ooc_seeds,$(LANE_SEEDS:%=$(LANE_OOC)/seed%),--clock clk=$(LANE_OOC_MHZ))
