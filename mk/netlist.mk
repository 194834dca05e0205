# ----------------------------------------------------------------------------
# netlist.mk: top-level smoke test on the synthesized netlist
# ----------------------------------------------------------------------------

# Set from BUILD alone, because the declaration rule below calls make again
# with BUILD pointed here, and a NET_BUILD from the command line would make
# that call its own target
override NET_BUILD := $(BUILD)/netlist
NET_VERILOG  := $(NET_BUILD)/$(FPGA_TOP).v
NET_DECL     := $(NET_BUILD)/dp16kd.v

.PHONY: tb-netlist tb-netlist-planted tb-netlist-planted-trace netlist-synth netlist-tools

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

netlist-tools:
	@for tool in yosys yosys-config verilator perl awk python3; do \
	  command -v $$tool > /dev/null || { echo "FAIL tb-netlist: $$tool not found" >&2; exit 1; }; \
	done
	@test -f "$(ECP5_CELLS)/cells_sim.v" || \
	  { echo "FAIL tb-netlist: ECP5 cell library $(ECP5_CELLS)/cells_sim.v not found" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The DP16KD declaration is made by the rule of sources.mk, pointed at this
# folder through BUILD, so that the shared copy is left alone
$(NET_DECL): $(ECP5_CELLS)/cells_sim.v | netlist-tools
	$(MAKE) --no-print-directory BUILD=$(NET_BUILD) $@

# The commands of fpga-synth, with the netlist written as Verilog
NET_SCRIPT   := read_verilog -lib +/ecp5/cells_sim.v; \
                read_slang --top $(FPGA_TOP) --best-effort-hierarchy $(ECP5_CELLS)/cells_bb.v $(NET_DECL) \
                  $(FPGA_SOURCES); \
                synth_ecp5 -top $(FPGA_TOP) -nowidelut; \
                tee -q -o $(NET_BUILD)/synth_stat.txt stat

# Synthesis reruns when a source or the script changes, not the testbench rules
$(NET_BUILD)/synth.sha: FORCE | netlist-tools
	@mkdir -p $(@D)
	@{ sha256sum $(FPGA_SOURCES); echo "$(NET_SCRIPT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NET_VERILOG): $(NET_BUILD)/synth.sha $(NET_DECL)
	yosys -q -l $(NET_BUILD)/synth.log -p "$(NET_SCRIPT); write_verilog -noattr $@.tmp"
	mv $@.tmp $@

netlist-synth: $(NET_VERILOG)

# ----------------------------------------------------------------------------
# Testbench on the netlist
# ----------------------------------------------------------------------------

# NET_DUT and NET_TB_BUILD can point at another netlist, such as one with a
# planted fault, without touching the synthesized one
NET_DUT      ?= $(NET_VERILOG)
NET_TB_BUILD ?= $(NET_BUILD)/tb
NET_TB       := $(NET_TB_BUILD)/Vtb_top
NET_SIM      := $(NET_TB_BUILD)/netlist.v
NET_JOBS     ?= 4
NET_TIMEOUT  ?= 3600

# The build and the netlist copy rerun when this file changes, because it
# holds their options and editing commands
$(NET_TB_BUILD)/rules.sha: FORCE
	$(call input_hash,mk/netlist.mk)

# The testbench takes a copy of the netlist with two changes that leave its
# logic alone. The RTL DP16KD model does not declare the initial contents and
# a few other settings that synthesis writes on every block, and Verilator
# stops on an unknown parameter, so they are dropped, but only while each
# holds its default. Blocks that synthesis infers from an array also carry
# their clock muxes, dropped while they pass the clock uninverted, and an
# asynchronous reset release, dropped because the model releases a reset at
# the edge in either case. Names of 65 characters or more are cut to 40 and a
# serial number after a tilde, which synthesis never writes, because
# Verilator 5.046 fails with an internal error on the hashed form of such
# names.
$(NET_SIM): $(NET_DUT) $(NET_TB_BUILD)/rules.sha | netlist-tools
	@mkdir -p $(@D)
	awk '/^  DP16KD #\($$/ {cell = 1} cell && /^  \) / {cell = 0} \
	     cell && /^    \.(INITVAL_[0-9A-F]+|INIT_DATA|WID|ASYNC_RESET_RELEASE|CLKAMUX|CLKBMUX)\(/ { \
	       if ($$0 !~ /\((320.h0+|"STATIC"|32.d0|"SYNC"|"ASYNC"|"CLKA"|"CLKB")\),$$/) { print "unexpected DP16KD setting:" $$0; bad = 1 } \
	       dropped++; next } \
	     {print} END {if (bad || !dropped) exit 1}' $< > $@.params
	perl -pe 's/\\(\S{40})\S{24,}/sprintf("\\%s~%d", $$1, $$short{$$&} \/\/= ++$$count)/ge' $@.params > $@.tmp
	rm $@.params
	mv $@.tmp $@

# Only the testbench's own signals are traced, because tracing the 46,000
# nets of the netlist made 337 of the 555 MB of generated C++. The netlist
# has no loops to unroll, so the unroll limits of the RTL build are left out.
NET_VERILATOR := verilator --cc --exe --build -j $(NET_JOBS) -O3 -DSIMULATION -DNETLIST \
                 --trace-fst --trace-depth 1 --output-split 20000 \
                 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
                 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-MULTITOP -Wno-TIMESCALEMOD

# The RTL DP16KD model stands in for the blackbox of the cell library, and
# tb/top/netlist_cells.sv for the PLLs, multipliers and output DDR cell
$(NET_TB): $(NET_SIM) tb/top/netlist_cells.sv $$(TB_DEPS)
	$(NET_VERILATOR) --top-module tb_top -Mdir $(NET_TB_BUILD) -o Vtb_top \
	  -CFLAGS "$(TB_CFLAGS)" rtl/lint.vlt $(ECP5_SIM) \
	  rtl/wrap/fpga/dp16kd_model.sv tb/top/netlist_cells.sv $(NET_SIM) tb/top/core_probe.sv tb/top/tb_top.sv \
	  $(TB_TOP_CPP) > $(NET_TB_BUILD)/build.log 2>&1 || { grep -E '%Error' $(NET_TB_BUILD)/build.log | head -20; tail -5 $(NET_TB_BUILD)/build.log; exit 1; }

# The smoke case and the trace case of the netlist suite must each pass, so
# a suite that lists no such case fails
tb-netlist: netlist-tools $(NET_TB)
	@status=0; \
	python3 tb/top/run_cases.py --binary $(NET_TB) --jobs 1 --seed $(TB_SEED) --suite smoke \
	  --timeout $(NET_TIMEOUT) > $(NET_TB_BUILD)/smoke.log 2>&1 || status=1; \
	cat $(NET_TB_BUILD)/smoke.log; \
	grep -q '^PASS smoke ' $(NET_TB_BUILD)/smoke.log || { echo "FAIL tb-netlist: smoke case did not pass"; status=1; }; \
	python3 tb/top/run_cases.py --binary $(NET_TB) --jobs 1 --seed $(TB_SEED) --suite netlist \
	  --timeout $(NET_TIMEOUT) > $(NET_TB_BUILD)/trace.log 2>&1 || status=1; \
	cat $(NET_TB_BUILD)/trace.log; \
	grep -q '^PASS netlist_trace ' $(NET_TB_BUILD)/trace.log || { echo "FAIL tb-netlist: trace case did not pass"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

NET_PLANT    := $(NET_BUILD)/planted

# The copy has the LUT that drives bit 0 of the scheduler's result word
# inverted, which is box 0's hit flag in every pose answer
$(NET_PLANT)/$(FPGA_TOP).v: $(NET_VERILOG)
	@mkdir -p $(@D)
	perl -0777 -pe '$$count = s/(  LUT4 #\(\n    \.INIT\(16.h)([0-9a-f]{4})(\)\n  \) \S+  \(\n(?:    \.[A-D]\(.*\),\n)*    \.Z\(\\core\.u_responder\.u_result\.push_data \[0\]\)\n)/$$1 . sprintf("%04x", 0xFFFF ^ hex $$2) . $$3/ge; \
	  die "planted fault: $$count matching LUTs\n" unless $$count == 1' $< > $@.tmp
	mv $@.tmp $@

# The smoke case must fail on the copy
tb-netlist-planted: $(NET_PLANT)/$(FPGA_TOP).v
	! $(MAKE) --no-print-directory NET_DUT=$< NET_TB_BUILD=$(NET_PLANT)/tb tb-netlist > $(NET_PLANT)/run.log 2>&1
	grep '^FAIL smoke ' $(NET_PLANT)/run.log

# The copy for the trace case has the LUT that feeds bit 4 of the core's
# capture entry register inverted, which is bit 1 of bank 1's code in every
# record. The smoke case does not reach it.
NET_PLANT_TRACE := $(NET_BUILD)/planted-trace

$(NET_PLANT_TRACE)/$(FPGA_TOP).v: $(NET_VERILOG)
	@mkdir -p $(@D)
	perl -0777 -p \
	  -e '/\.DI\((\S+(?: \[\d+\])?)\),\n    \.LSR\(.*\),\n    \.Q\(\\core\.u_trace_capture\.capture_entry \[4\]\)/' \
	  -e '  or die "planted fault: no capture entry flop\n";' \
	  -e '$$net = quotemeta $$1;' \
	  -e '$$count = s/(  LUT4 #\(\n    \.INIT\(16.h)([0-9a-f]{4})(\)\n  \) \S+  \(\n(?:    \.[A-D]\(.*\),\n)*    \.Z\($$net\)\n)/$$1 . sprintf("%04x", 0xFFFF ^ hex $$2) . $$3/ge;' \
	  -e 'die "planted fault: $$count matching LUTs\n" unless $$count == 1;' $< > $@.tmp
	mv $@.tmp $@

# The smoke case must still pass on the copy and the trace case fail
tb-netlist-planted-trace: $(NET_PLANT_TRACE)/$(FPGA_TOP).v
	! $(MAKE) --no-print-directory NET_DUT=$< NET_TB_BUILD=$(NET_PLANT_TRACE)/tb tb-netlist \
	  > $(NET_PLANT_TRACE)/run.log 2>&1
	grep '^PASS smoke ' $(NET_PLANT_TRACE)/run.log
	grep '^FAIL netlist_trace ' $(NET_PLANT_TRACE)/run.log
