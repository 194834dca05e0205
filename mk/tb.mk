# ----------------------------------------------------------------------------
# tb.mk: top-level testbench, lockstep and four-state runs
# ----------------------------------------------------------------------------

TB_BUILD      := $(BUILD)/tb
TB_JOBS       ?= 3
TB_SEED       ?= 1
TB_CI_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10
YOSYS_DATDIR  := $(shell yosys-config --datdir 2>/dev/null)
ECP5_SIM      := -I$(YOSYS_DATDIR)/ecp5 -v $(YOSYS_DATDIR)/ecp5/cells_sim.v

# Light C++ optimization and no loop unrolling, because the SECDED column
# loops otherwise unroll into hundreds of megabytes of C++
TB_OPT        := --unroll-count 4 --unroll-stmts 64 --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
TB_VERILATOR  := verilator --cc --exe --build -j $(TB_JOBS) -O3 -DSIMULATION $(TB_OPT) \
                 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-MULTITOP -Wno-TIMESCALEMOD
TB_CFLAGS     := -std=c++17 -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -I$(CURDIR)/model
TB_MODEL_SRC  := $(addprefix $(CURDIR)/,$(MODEL_SOURCES))
TB_MODELS_SRC := $(CURDIR)/tb/models/clock_gen.cpp $(CURDIR)/tb/models/bridge_chip.cpp \
                 $(CURDIR)/tb/models/sdram_chip.cpp
TB_TOP_CPP    := $(addprefix $(CURDIR)/tb/top/,tb_main.cpp harness.cpp host_driver.cpp scenario.cpp \
                   cases.cpp link_cases.cpp trace_cases.cpp trace_probe.cpp reset_cases.cpp interface_cases.cpp \
                   margin_cases.cpp rate_cases.cpp netlist_cases.cpp bringup_cases.cpp selftest_cases.cpp \
                   memtest_cases.cpp) \
                 $(TB_MODELS_SRC) $(TB_MODEL_SRC)
TB_DEPS       := $(wildcard tb/top/*.h tb/top/*.cpp tb/top/*.sv tb/models/*) tb/rate/rate_plans.h $(MODEL_SOURCES) \
                 $(wildcard model/*.h) $(RTL_PKG) $(RTL_CORE) $(RTL_WRAP_FPGA) $(RTL_FPGA)

# Server mode for the host library's RTL transport
TB_TOP_CPP    += $(CURDIR)/tb/top/sim_server.cpp
TB_CFLAGS     += -I$(CURDIR)/host
TB_DEPS       += host/sim_protocol.h

# Packages ahead of the units that import them
TB_CORE       := $(filter %_pkg.sv,$(RTL_CORE)) $(filter-out %_pkg.sv,$(RTL_CORE))

# Design under test, replaced by a netlist for the smoke test
TB_DUT        ?= $(RTL_PKG) $(RTL_WRAP_FPGA) $(TB_CORE) $(RTL_FPGA)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TB_TOP_BIN    := $(TB_BUILD)/top/Vtb_top
TB_RUN        := python3 tb/top/run_cases.py --binary $(TB_TOP_BIN) --jobs $(TB_JOBS) --seed $(TB_SEED)

.PHONY: tb-build tb tb-smoke tb-long tb-lockstep tb-fourstate tb-sdram

tb-build: $(TB_TOP_BIN)

$(TB_TOP_BIN): $(TB_DEPS)
	@mkdir -p $(TB_BUILD)/top
	$(TB_VERILATOR) --trace-fst --top-module tb_top -Mdir $(TB_BUILD)/top -o Vtb_top \
	  -CFLAGS "$(TB_CFLAGS)" rtl/lint.vlt $(ECP5_SIM) \
	  $(TB_DUT) tb/top/core_probe.sv tb/top/reset_probe.sv tb/top/tb_top.sv \
	  $(TB_TOP_CPP)

tb: tb-build
	python3 tb/top/run_cases.py --binary $(TB_TOP_BIN) --jobs $(TB_JOBS) --seed $(TB_CI_SEEDS) \
	  --suite ci --timeout 600

tb-smoke: tb-build
	$(TB_RUN) --suite smoke --timeout 120

tb-long: tb-build
	$(TB_RUN) --suite long --timeout 7200

# Trace capture under full pose load, outside CI. Both planted faults must
# fail before the run counts.
TRACE_LOAD_POSES ?= 2000

.PHONY: tb-trace-load

tb-trace-load: tb-build
	! TRACE_LOAD_POSES=200 TRACE_LOAD_PLANT=record $(TB_TOP_BIN) --case trace_load > $(TB_BUILD)/trace-load-record.log
	grep -q '^FAIL trace_load .*records from the buffer' $(TB_BUILD)/trace-load-record.log
	! TRACE_LOAD_POSES=200 TRACE_LOAD_PLANT=dropped $(TB_TOP_BIN) --case trace_load > $(TB_BUILD)/trace-load-dropped.log
	grep -q '^FAIL trace_load .*TRACE_DROPPED 0 under load, expected 1' $(TB_BUILD)/trace-load-dropped.log
	@echo "planted record and dropped count both caught"
	TRACE_LOAD_POSES=$(TRACE_LOAD_POSES) $(TB_RUN) --suite load --timeout 3600

# Server mode driven through the RTL transport, outside CI. The planted
# record fault must fail before the run counts.
TB_SERVE       := $(TB_BUILD)/serve
TB_SERVE_CHECK := $(TB_SERVE)/serve_check

.PHONY: tb-serve

$(TB_SERVE_CHECK): tb/top/serve_check.cpp tb/top/trace_registers.h $(HOST_HEADERS) $(HOST_LIB) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -Ihost -Itb/top -Imodel -o $@ tb/top/serve_check.cpp $(HOST_LIB) $(MODEL_LIB)

tb-serve: tb-build $(TB_SERVE_CHECK)
	! $(TB_SERVE_CHECK) --binary $(TB_TOP_BIN) --socket $(TB_SERVE)/planted.sock --plant-record > $(TB_SERVE)/planted.log
	grep -q '^FAIL records equal to the trace probe' $(TB_SERVE)/planted.log
	@echo "planted record caught"
	$(TB_SERVE_CHECK) --binary $(TB_TOP_BIN) --socket $(TB_SERVE)/check.sock --seed $(TB_SEED)

# ----------------------------------------------------------------------------
# Memory test and phase sweep on the simulated top
# ----------------------------------------------------------------------------

# Whole-SDRAM memory test, about 250 ms simulated. A bar above the peak rate
# on a short range must fail before the run counts.
.PHONY: tb-memtest-full tb-sweep

tb-memtest-full: tb-build
	! TB_MEMTEST_WORDS=65536 TB_MEMTEST_PLANT=1 $(TB_TOP_BIN) --case memtest_full > $(TB_BUILD)/memtest-planted.log
	grep -q '^  check failed: .*below the bar of 101%' $(TB_BUILD)/memtest-planted.log
	@echo "planted bandwidth bar caught"
	$(TB_TOP_BIN) --case memtest_full --seed $(TB_SEED)

# Every phase step at the early and the late corner for the assumed and the
# slower part. The edges predicted two steps off must fail first.
tb-sweep: tb-build
	! TB_SWEEP_PLANT=1 $(TB_TOP_BIN) --case sweep_edges > $(TB_BUILD)/sweep-planted.log
	grep -q '^  check failed: .*edge at step .* predicted' $(TB_BUILD)/sweep-planted.log
	@echo "planted edge prediction caught"
	$(TB_TOP_BIN) --case sweep_corners --seed $(TB_SEED)

# ----------------------------------------------------------------------------
# SDRAM chip model
# ----------------------------------------------------------------------------

TB_SDRAM_BIN  := $(TB_BUILD)/sdram/test_sdram_chip

$(TB_SDRAM_BIN): tb/models/sdram_chip.h tb/models/sdram_chip.cpp tb/models/test_sdram_chip.cpp
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Itb/models -o $@ tb/models/test_sdram_chip.cpp tb/models/sdram_chip.cpp

# Legal sequences must pass clean and every planted fault must be reported
tb-sdram: $(TB_SDRAM_BIN)
	$(TB_SDRAM_BIN)

# ----------------------------------------------------------------------------
# Lockstep of the two wrapper sets
# ----------------------------------------------------------------------------

TB_LOCK       := $(TB_BUILD)/lockstep
TB_LOCK_FLAGS := --cc --exe --build -j $(TB_JOBS) -O3 --x-assign unique --x-initial unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module vcc_core --prefix Vcore \
                 -CFLAGS "-std=c++17 -I$(CURDIR)/model" $(TB_OPT) rtl/lint.vlt
TB_LOCK_DEPS  := tb/top/lockstep_main.cpp tb/top/link_sweep.cpp $(MODEL_SOURCES) $(wildcard model/*.h) \
                 $(RTL_PKG) $(RTL_CORE)
TB_LOCK_CPP   := $(CURDIR)/tb/top/lockstep_main.cpp $(CURDIR)/tb/top/link_sweep.cpp $(TB_MODEL_SRC)

$(TB_LOCK)/asic/Vcore: $(TB_LOCK_DEPS) $(RTL_WRAP_ASIC)
	@mkdir -p $(TB_LOCK)/asic
	verilator $(TB_LOCK_FLAGS) -Mdir $(TB_LOCK)/asic -o Vcore $(RTL_PKG) $(RTL_WRAP_ASIC) $(TB_CORE) $(TB_LOCK_CPP)

$(TB_LOCK)/fpga/Vcore: $(TB_LOCK_DEPS) $(RTL_WRAP_FPGA)
	@mkdir -p $(TB_LOCK)/fpga
	verilator $(TB_LOCK_FLAGS) -Mdir $(TB_LOCK)/fpga -o Vcore $(ECP5_SIM) $(RTL_PKG) $(RTL_WRAP_FPGA) $(TB_CORE) $(TB_LOCK_CPP)

# The link sweep shares these builds, so CI builds them once for both
.PHONY: tb-lockstep-build tb-link-sweep

tb-lockstep-build: $(TB_LOCK)/asic/Vcore $(TB_LOCK)/fpga/Vcore

# Both builds take the same stimulus and record every core output each cycle.
# A scoreboard failure in either run still lets the comparison run.
tb-lockstep: $(TB_LOCK)/asic/Vcore $(TB_LOCK)/fpga/Vcore
	@status=0; \
	$(TB_LOCK)/asic/Vcore --seed $(TB_SEED) --record $(TB_LOCK)/asic.ports || status=1; \
	$(TB_LOCK)/fpga/Vcore --seed $(TB_SEED) --record $(TB_LOCK)/fpga.ports || status=1; \
	$(TB_LOCK)/asic/Vcore --compare $(TB_LOCK)/asic.ports $(TB_LOCK)/fpga.ports || status=1; \
	exit $$status

# Link loss at every cycle of a pose's dispatch and of a barrier's frame
# read, on both wrapper sets
tb-link-sweep: $(TB_LOCK)/asic/Vcore $(TB_LOCK)/fpga/Vcore
	@status=0; \
	$(TB_LOCK)/asic/Vcore --link-sweep --seed $(TB_SEED) || status=1; \
	$(TB_LOCK)/fpga/Vcore --link-sweep --seed $(TB_SEED) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

TB_FOUR       := $(TB_BUILD)/fourstate

$(TB_FOUR)/core.vvp: tb/top/fourstate_tb.sv $(RTL_PKG) $(RTL_CORE) $(RTL_WRAP_ASIC)
	@mkdir -p $(TB_FOUR)
	iverilog -g2012 -o $@ -s fourstate_tb $(RTL_PKG) $(RTL_WRAP_ASIC) $(TB_CORE) tb/top/fourstate_tb.sv

$(TB_FOUR)/planted.vvp: tb/top/fourstate_tb.sv $(RTL_PKG) $(RTL_CORE) $(RTL_WRAP_ASIC)
	@mkdir -p $(TB_FOUR)
	iverilog -g2012 -DPLANT_UNKNOWN -o $@ -s fourstate_tb $(RTL_PKG) $(RTL_WRAP_ASIC) $(TB_CORE) tb/top/fourstate_tb.sv

# The top level takes its clocks and locks from the SIMULATION ports, as in
# the Verilator testbench, and DP16KD from the wrappers' model
TB_FOUR_TOP   := $(TB_DUT) tb/top/tb_top.sv tb/top/fourstate_top_tb.sv

$(TB_FOUR)/top.vvp: $(TB_FOUR_TOP)
	@mkdir -p $(TB_FOUR)
	iverilog -g2012 -DSIMULATION -DVCC_DP16KD_MODEL -o $@ -s fourstate_top_tb $(TB_FOUR_TOP) \
	  > $(TB_FOUR)/top-build.log 2>&1 || { grep -v 'sorry: constant selects' $(TB_FOUR)/top-build.log; exit 1; }

# The planted core run leaves one input undriven and must fail. The top
# level's planted runs must fail on the pin that each fault reaches, and an
# RTL assertion, which Icarus reports as ERROR without an exit status, fails
# the run.
tb-fourstate: $(TB_FOUR)/core.vvp $(TB_FOUR)/planted.vvp $(TB_FOUR)/top.vvp
	! vvp -n $(TB_FOUR)/planted.vvp > $(TB_FOUR)/planted.log
	grep -q '^FAIL' $(TB_FOUR)/planted.log
	vvp -n $(TB_FOUR)/core.vvp
	! vvp -n $(TB_FOUR)/top.vvp +plant=txe > $(TB_FOUR)/top-txe.log
	grep '^FAIL four-state top: [1-9][0-9]* unknown samples and changes (host_wr_n ' $(TB_FOUR)/top-txe.log
	! vvp -n $(TB_FOUR)/top.vvp +plant=read > $(TB_FOUR)/top-read.log
	grep '^FAIL four-state top: [1-9][0-9]* unknown samples and changes (host_data ' $(TB_FOUR)/top-read.log
	vvp -n $(TB_FOUR)/top.vvp > $(TB_FOUR)/top.log; status=$$?; cat $(TB_FOUR)/top.log; \
	  ! grep '^ERROR' $(TB_FOUR)/top.log && grep -q '^PASS four-state top' $(TB_FOUR)/top.log && exit $$status

