# ----------------------------------------------------------------------------
# memtest.mk: SDRAM memory test bench and its out-of-context sources
# ----------------------------------------------------------------------------

# The SDRAM side now holds the memory test, which imports the shell package.
# The package goes first, and neither file is listed twice.
MEMTEST_RTL       := rtl/fpga/dunbar_shell_pkg.sv rtl/fpga/dunbar_sdram_test.sv
SDRAM_OOC_SOURCES := rtl/fpga/dunbar_shell_pkg.sv $(filter-out $(MEMTEST_RTL),$(SDRAM_OOC_SOURCES)) \
                     rtl/fpga/dunbar_sdram_test.sv

$(SDRAM_OOC)/trace.json: $(MEMTEST_RTL) mk/memtest.mk

# ----------------------------------------------------------------------------
# Unit bench
# ----------------------------------------------------------------------------
MEMTEST_BUILD   := $(FPGA_BUILD)/memtest
MEMTEST_BIN     := $(MEMTEST_BUILD)/Vdunbar_trace
MEMTEST_SOURCES  = rtl/pkg/vcc_pkg.sv rtl/wrap/asic/vcc_sram_1r1w.sv rtl/fpga/dunbar_shell_pkg.sv \
                   $(addprefix rtl/fpga/,dunbar_sync.sv dunbar_reset_sync.sv dunbar_io_reg.sv \
                     dunbar_async_fifo.sv dunbar_sdram.sv dunbar_sdram_lane.sv dunbar_sdram_test.sv \
                     dunbar_trace.sv)
MEMTEST_CPP      = tb/fpga/memtest_tb.cpp tb/models/sdram_chip.cpp

.PHONY: memtest-tb

$(MEMTEST_BIN): $(MEMTEST_SOURCES) $(MEMTEST_CPP) tb/models/sdram_chip.h mk/memtest.mk
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 2 -O2 -DSIMULATION --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(@D) --top-module dunbar_trace \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/tb/models" $(MEMTEST_SOURCES) $(addprefix $(CURDIR)/,$(MEMTEST_CPP)) \
	  -o Vdunbar_trace > $(@D)/build.log

# The bench's own pattern is planted wrong first, and the run counts only if
# that is caught
memtest-tb: $(MEMTEST_BIN)
	! $(MEMTEST_BIN) --plant-taps > $(MEMTEST_BUILD)/planted.log
	grep -q "^FAIL patterns: SDRAM word at" $(MEMTEST_BUILD)/planted.log
	@echo "planted pattern caught"
	$(MEMTEST_BIN) +verilator+seed+1

# The whole 64 MB, outside CI, for the write pass's sustained bandwidth
.PHONY: memtest-tb-full
memtest-tb-full: $(MEMTEST_BIN)
	$(MEMTEST_BIN) +verilator+seed+1 --full
