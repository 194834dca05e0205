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
LANE_TB_FILES   = tb/lane/tb_lane.vlt $(CURDIR)/tb/lane/tb_lane.cpp $(CURDIR)/$(MODEL_LIB)

$(LANE_TB): $(LANE_TB_DEPS)
	@mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) -Mdir $(LANE_BUILD)/obj \
	  $(RTL_PKG) rtl/wrap/asic/vcc_sram_1r1w.sv $(LANE_RTL) $(LANE_TB_FILES)

lane-test: $(LANE_TB)
	$(LANE_TB) --seed $(LANE_SEED) --boxes $(LANE_BOXES)

# Each planted fault must make the testbench fail
LANE_FAULTS := slice-step node-range box-slot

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
