# ----------------------------------------------------------------------------
# rate.mk: full-length pose rate runs of the core
# ----------------------------------------------------------------------------

RATE_BUILD   := $(BUILD)/rate
RATE_BIN     := $(RATE_BUILD)/obj/Vcore
RATE_JOBS    ?= 3
RATE_POSES   ?= 20000

# Same C++ limits as the other core builds, because the SECDED loops
# otherwise unroll into hundreds of megabytes of C++
RATE_OPT     := --unroll-count 4 --unroll-stmts 64 --output-split 20000 \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
RATE_RTL     := $(RTL_PKG) $(RTL_WRAP_FPGA) $(filter %_pkg.sv,$(RTL_CORE)) \
                $(filter-out %_pkg.sv,$(RTL_CORE))

.PHONY: rate-build rate-run rate-smoke

rate-build: $(RATE_BIN)

$(RATE_BIN): tb/rate/rate_main.cpp tb/rate/rate_plans.h tb/rate/rate_probe.sv $(RATE_RTL) $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(RATE_BUILD)/obj
	verilator --cc --exe --build -j $(RATE_JOBS) -O3 $(RATE_OPT) --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module vcc_core --prefix Vcore \
	  -Mdir $(RATE_BUILD)/obj -o Vcore -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" rtl/lint.vlt \
	  $(RATE_RTL) tb/rate/rate_probe.sv $(CURDIR)/tb/rate/rate_main.cpp $(abspath $(MODEL_LIB))

# Release run, outside CI: the release workloads with every margin zero,
# then 20- and 16-voxel cubes brought to the cap by their margins
rate-run: $(RATE_BIN)
	@status=0; $(RATE_BIN) --poses $(RATE_POSES) > $(RATE_BUILD)/run.log || status=1; \
	cat $(RATE_BUILD)/run.log; exit $$status

# Every planted fault must fail before the short run counts. A wrong margin
# in the model must fail both with zero margins and at the cap.
rate-smoke: $(RATE_BIN)
	! $(RATE_BIN) --poses 80 --worst-poses 0 --only axis --plant-slow 1200 > $(RATE_BUILD)/slow.log
	grep -q '^FAIL axis-aligned: .*below the bar' $(RATE_BUILD)/slow.log
	! $(RATE_BIN) --poses 40 --worst-poses 0 --only axis --plant-wrong > $(RATE_BUILD)/wrong.log
	grep -q '^FAIL axis-aligned: .*wrong responses' $(RATE_BUILD)/wrong.log
	! $(RATE_BIN) --poses 40 --worst-poses 0 --only axis,axis-16 --plant-margin > $(RATE_BUILD)/margin.log
	grep -q '^FAIL axis-aligned: .*wrong responses' $(RATE_BUILD)/margin.log
	grep -q '^FAIL axis-aligned, 16 voxels, margin 0xFFF: .*wrong responses' $(RATE_BUILD)/margin.log
	@echo "planted slow-down, wrong result and wrong model margin all caught"
	@status=0; $(RATE_BIN) --poses 200 --worst-poses 0 --only axis,random,random-16 > $(RATE_BUILD)/smoke.log \
	  || status=1; cat $(RATE_BUILD)/smoke.log; exit $$status

# ============================================================================
# Rate at the top-level ports
# ============================================================================

# The rate cases of the top-level testbench, outside CI. Every planted fault
# must fail before the runs count.
RATE_TOP_POSES ?= 5000

.PHONY: rate-top

rate-top: tb-build
	@mkdir -p $(RATE_BUILD)
	! RATE_TOP_POSES=200 RATE_TOP_PLANT_SLOW=1 $(TB_TOP_BIN) --case rate_top_axis > $(RATE_BUILD)/top-slow.log
	grep -q '^FAIL rate_top_axis .*below the bar' $(RATE_BUILD)/top-slow.log
	! RATE_TOP_POSES=50 RATE_TOP_PLANT_WRONG=1 $(TB_TOP_BIN) --case rate_top_axis > $(RATE_BUILD)/top-wrong.log
	grep -q '^FAIL rate_top_axis .*planted pose 3' $(RATE_BUILD)/top-wrong.log
	! RATE_TOP_POSES=50 RATE_TOP_PLANT_MARGIN=1 $(TB_TOP_BIN) --case rate_top_axis > $(RATE_BUILD)/top-margin.log
	grep -q '^FAIL rate_top_axis .*first: .*margin witness' $(RATE_BUILD)/top-margin.log
	! RATE_TOP_POSES=50 RATE_TOP_PLANT_MARGIN=1 $(TB_TOP_BIN) --case rate_top_axis_16 > $(RATE_BUILD)/top-margin-16.log
	grep -q '^FAIL rate_top_axis_16 .*first: .*margin witness' $(RATE_BUILD)/top-margin-16.log
	@echo "planted slow host, wrong result and wrong model margin all caught"
	@status=0; RATE_TOP_POSES=$(RATE_TOP_POSES) python3 tb/top/run_cases.py --binary $(TB_TOP_BIN) \
	  --jobs 2 --seed $(TB_SEED) --suite rate --timeout 3600 > $(RATE_BUILD)/top.log || status=1; \
	cat $(RATE_BUILD)/top.log; exit $$status
